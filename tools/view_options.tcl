# Session options of the layout tool for writing timing views (flow/write_timing_view.tcl).
# The tool's timer counts the inputs of a gate that carry one net as switching together, which
# sign-off's timer does not: at ECO 2's AOI22 with B1 and B2 on one net that made the view's hold
# at ctrl_awvalid 15.3 ps larger than flat timing at SS. Timed one by one, as sign-off times them.
set_joint_inputs 0
