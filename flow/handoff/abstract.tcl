# Abstract of a routed top for the chip's floorplan
#   env: HANDOFF_DB, HANDOFF_OUT
#
# Every layer in use is blocked over the whole die, M8 and M9 included, so
# the chip's router reaches the signal pins at the die's edge only and its
# grid meets the VDD and VSS straps on M9.

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
