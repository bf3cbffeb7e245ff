# Timing aims of the layout tool, after each stage reads the constraints

# Aim timing, repair and reports at sign-off's static timing: Liberty tables on
# one extraction, with no crosstalk. The tool's default aim adds a crosstalk
# push-out and a 4% share on late data that sign-off does not apply, which read
# the routed design 50 ps worse than sign-off at the slow corner.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0

# Hold repair pads no end that already meets its margin. By default the tool
# also pads ends that meet it narrowly, which the margins of the flow already
# cover.
set ::hold_repair_options {-hold_missed_only}
