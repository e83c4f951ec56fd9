# Supply connections

# Connect the supplies of cells added since the grid was built; ORFS itself
# connects them only at the final report
global_connect
