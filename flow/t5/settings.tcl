# floorplan
# outline from the scan netlist at 53% utilization and 1.5:1, core to the site and row grid
set die_width 2253.60
set die_height 1512.00
