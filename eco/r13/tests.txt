# Bench runs of release 1.3, read after those of the interlock. The design
# file already holds twelve runs, so each run that 1.3 adds moves on to the
# extra bench at once.
#   add NAME     a run that the bench patch of 1.3 adds to the design file
#   extra NAME   a run that moves from the design file to the extra bench
add   reset_ref_ports
add   reset_ref_test_mode
extra reset_ref_ports
extra reset_ref_test_mode
