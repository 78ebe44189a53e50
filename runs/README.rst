Runs
====

Each run that decided something has a record beside this table. Figures are
at the SS corner (0.63 V, 100 C) with OCV and uncertainty unless a record
says otherwise. WNS and TNS are setup slack in ns, hold is the worst hold
slack in ns, overflow is the global-route overflow, and area is the standard
cell area in um^2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
