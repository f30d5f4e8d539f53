# four lanes, the derivative
set lanes 4
set design_file design4.json

# slice band
set slice_columns 16
