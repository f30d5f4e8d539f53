# four lanes, the derivative
set lanes 4
set design_file design4.json

# outline
# Fixed after the first four-lane synthesis (72,218 cells), whose cells and macros
# cover frozen_area, at 52% starting utilization on a 1.4:1 core of 623 rows.
set frozen_area 20598.3
set margin 1.08
set die_width 237.696
set die_height 170.370
set core_width 235.494
set core_height 168.210

# slice band
set slice_columns 16
