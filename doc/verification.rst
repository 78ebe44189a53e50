Verification
============

The design is checked against a bit-exact reference model in Python
(``model/``). The model also writes the test cases that the testbench reads,
so every expected result, claim and port assignment comes from the model and
the testbench only replays and compares.

Case files
----------

A case is a text file for ``$readmemh`` with one 32-bit hexadecimal word a
line, in ``tests/cases/NAME.hex``. The generator ``model/gen_cases.py``
writes every case from fixed seeds, and the committed files are its output.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Words
     - Contents
   * - 1
     - Number of blocks
   * - then, for each block:
     -
   * - 1
     - R
   * - 1
     - FIRST_ROW
   * - R + 1
     - ptr[0] to ptr[R]
   * - 1
     - N
   * - 2 N
     - Nonzero j (counted from ptr[0]): matrix value, then x element
   * - 16
     - Claim of tile t for t = 0 to 7: first global nonzero index, count
   * - 2 R
     - Row i for i = 0 to R - 1: result port (tile), FP32 result bits
