# The pins are fixed at the floorplan, so the flow places no cells before its timed global
# placement, whose repairs would split the D and SI nets that the stitch relies on. A plain
# placement here gives the stitch its flop positions, and the timed placement then starts
# from the stitched netlist.
global_placement -density [place_density_with_lb_addon]
source [file join [file dirname [info script]] scan_stitch.tcl]
