BLOCKS += orinoco_tile
CI_BLOCKS += orinoco_tile
orinoco_tile_NAME := tile
orinoco_tile_RTL ?= rtl/orinoco_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
orinoco_tile_BLACKBOXES :=
orinoco_tile_SDC := constraints/orinoco_tile.sdc
# The router repeats a result only at the same thread count, and the tile of record (run 012)
# was routed with four.
orinoco_tile_ROUTE_THREADS := 4

# the views that the top reads come from the finished tile
orinoco_tile_VIEWS_SOURCE := 6_final
