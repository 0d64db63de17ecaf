# ----------------------------------------------------------------------------
# patch_1.2.txt - rst_ref_n core clear on a spare of the 1.2 top
# ----------------------------------------------------------------------------
# The format of the interlock patch. A SIGNAL of the form %INSTANCE/PIN is
# the net on that pin of the 1.2 netlist.
#
# _40835_ (OA21) gives rst_core_n & (LOCK | test_mode). Its one load, the
# first repair buffer on the way to the core synchronizer, moves to an AO22
# spare that ANDs it with rst_ref_n behind the input buffer:
#   AO22(clear, ref, clear, ref) = clear & ref
gate ref_clear   AO22x1   A1=%_40835_/Y  A2=%input16/Y  B1=%_40835_/Y  B2=%input16/Y
move rebuffer4987/A @ref_clear
