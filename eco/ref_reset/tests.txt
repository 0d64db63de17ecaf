# Bench runs of the rst_ref_n clear in releases 1.0 to 1.2.1, read after
# those of the release's other patches. Every design file holds twelve runs
# before them, so both new runs go on to the extra bench.
#   add NAME     a run that the bench patch adds to the design file
#   extra NAME   a run that moves from the design file to the extra bench
add   reset_ref_ports
add   reset_ref_test_mode
extra reset_ref_ports
extra reset_ref_test_mode
