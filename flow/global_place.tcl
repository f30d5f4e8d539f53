source flow/common.tcl
read_stage slices

set block [ord::get_db_block]

# tie cells beside their loads
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# global placement
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# scan chains by place
source flow/chains.tcl

write_stage global
