# ----------------------------------------------------------------------------
# patch.txt - tag interlock hand patch on the release 1.2 top netlist
# ----------------------------------------------------------------------------
# gate NAME KIND PIN=SIGNAL ...   a new gate of a spare kind, output net NAME
# move INSTANCE/PIN SIGNAL        a hold-cone pin taken off its net
#
# SIGNAL is a register's true value (REG), its complement (~REG, the flop's
# QN net), or a new gate's output (@NAME). A register's true value is the
# output of the one inverter on its QN net; the patch adds an inverter where
# there is none.
#
# The busy term enters the hold cone once per eye. In eye 0 it is the B
# product of _28526_ (busy_q[0] & first & busy_q[1]); in eye 1 it is the
# OR on the A pins of _35080_ (~first | ~busy_q[0] | ~busy_q[1]), whose A1
# net also drives the target select and stays on it. The new pins give
#   first & (busy_q[0] & busy_q[1] | inflight)
# inflight = busy_q[0] & same_tag[0] | busy_q[1] & same_tag[1]
#
# A tag bit is compared from the snapshot's QN net and one polarity of the
# tag, with no inverter between:
#   OA22(~s, t, NAND(~s, t), NAND(~s, t)) = (s == t)
#   AO22(~s, ~t, NOR(~s, ~t), NOR(~s, ~t)) = (s == t)
# The tag reaches the compares through taps next to its registers, so that
# its own paths keep their loads. The groups of every gate are in groups.txt.

# ============================================================================
# Eye 0: B1 = busy_q[0] | same_tag[1]
#        B2 = first & (busy_q[0] | busy_q[1])
#        B3 = busy_q[1] | same_tag[0]
# The product gives first & (b0 & b1 | b0 & same[0] | b1 & same[1]), since
# a term same[0] & same[1] also needs b0 or b1 from B2.
# ============================================================================
gate e0_tag0             INVx1    A=~g_eye[0].u_ingress.main_user_q[2]
gate e0_tag1_low         BUFx2    A=~g_eye[0].u_ingress.main_user_q[3]

gate e0_p1_bit0_ne       NAND2x1  A=~g_eye[0].u_cfg.snap_tag[2]  B=@e0_tag0
gate e0_p1_bit0_same     OA22x2   A1=~g_eye[0].u_cfg.snap_tag[2]  A2=@e0_tag0  B1=@e0_p1_bit0_ne  B2=@e0_p1_bit0_ne
gate e0_p1_bit1_eq1      NOR2x1   A=~g_eye[0].u_cfg.snap_tag[3]  B=@e0_tag1_low
gate e0_p1_bit1_same     AO22x1   A1=~g_eye[0].u_cfg.snap_tag[3]  A2=@e0_tag1_low  B1=@e0_p1_bit1_eq1  B2=@e0_p1_bit1_eq1
gate e0_p1_differs       NAND2x1  A=@e0_p1_bit0_same  B=@e0_p1_bit1_same

gate e0_p0_bit0_ne       NAND2x1  A=~g_eye[0].u_cfg.snap_tag[0]  B=@e0_tag0
gate e0_p0_bit0_same     OA22x2   A1=~g_eye[0].u_cfg.snap_tag[0]  A2=@e0_tag0  B1=@e0_p0_bit0_ne  B2=@e0_p0_bit0_ne
gate e0_p0_bit1_eq1      NOR2x1   A=~g_eye[0].u_cfg.snap_tag[1]  B=@e0_tag1_low
gate e0_p0_bit1_same     AO22x1   A1=~g_eye[0].u_cfg.snap_tag[1]  A2=@e0_tag1_low  B1=@e0_p0_bit1_eq1  B2=@e0_p0_bit1_eq1

gate e0_busy0_or_p1      NAND2x1  A=~g_eye[0].u_sched.busy_q[0]  B=@e0_p1_differs
gate e0_busy1_or_p0      OA22x2   A1=g_eye[0].u_sched.busy_q[1]  A2=@e0_p0_bit0_same  B1=g_eye[0].u_sched.busy_q[1]  B2=@e0_p0_bit1_same
gate e0_none_busy        NOR2x1   A=g_eye[0].u_sched.busy_q[0]  B=g_eye[0].u_sched.busy_q[1]
gate e0_first_busy       NOR2x1   A=~g_eye[0].u_ingress.main_user_q[1]  B=@e0_none_busy

move _28526_/B1  @e0_busy0_or_p1
move _28526_/B2  @e0_first_busy
move _28526_/B3  @e0_busy1_or_p0

# ============================================================================
# Eye 1: A1 = ~first | ~busy_q[1] & differs[0]
#        A2 = ~busy_q[0] & (differs[1] | ~busy_q[1])
# A1 | A2 = ~first | ~(b0 & b1 | b0 & same[0] | b1 & same[1]).
# ============================================================================
gate e1_tag0_low         BUFx2    A=~g_eye[1].u_ingress.main_user_q[2]
gate e1_tag1             INVx1    A=~g_eye[1].u_ingress.main_user_q[3]
gate e1_tag0             INVx1    A=@e1_tag0_low
gate e1_tag1_low         INVx1    A=@e1_tag1

gate e1_p1_bit0_ne       NAND2x1  A=~g_eye[1].u_cfg.snap_tag[2]  B=@e1_tag0
gate e1_p1_bit0_same     OA22x2   A1=~g_eye[1].u_cfg.snap_tag[2]  A2=@e1_tag0  B1=@e1_p1_bit0_ne  B2=@e1_p1_bit0_ne
gate e1_p1_bit1_eq1      NOR2x1   A=~g_eye[1].u_cfg.snap_tag[3]  B=@e1_tag1_low
gate e1_p1_bit1_same     AO22x1   A1=~g_eye[1].u_cfg.snap_tag[3]  A2=@e1_tag1_low  B1=@e1_p1_bit1_eq1  B2=@e1_p1_bit1_eq1

gate e1_p0_bit1_ne       NAND2x1  A=~g_eye[1].u_cfg.snap_tag[1]  B=@e1_tag1
gate e1_p0_bit1_same     OA22x2   A1=~g_eye[1].u_cfg.snap_tag[1]  A2=@e1_tag1  B1=@e1_p0_bit1_ne  B2=@e1_p0_bit1_ne
gate e1_p0_bit0_eq1      NOR2x1   A=~g_eye[1].u_cfg.snap_tag[0]  B=@e1_tag0_low
gate e1_p0_bit0_same     AO22x1   A1=~g_eye[1].u_cfg.snap_tag[0]  A2=@e1_tag0_low  B1=@e1_p0_bit0_eq1  B2=@e1_p0_bit0_eq1

gate e1_p0_differs       NAND2x1  A=@e1_p0_bit0_same  B=@e1_p0_bit1_same
gate e1_p1_differs       NAND2x1  A=@e1_p1_bit0_same  B=@e1_p1_bit1_same
gate e1_first_free       AO22x1   A1=~g_eye[1].u_sched.busy_q[1]  A2=@e1_p0_differs  B1=~g_eye[1].u_ingress.main_user_q[1]  B2=~g_eye[1].u_ingress.main_user_q[1]
gate e1_free_unless_held OA22x2   A1=~g_eye[1].u_sched.busy_q[0]  A2=~g_eye[1].u_sched.busy_q[0]  B1=@e1_p1_differs  B2=~g_eye[1].u_sched.busy_q[1]

move _35080_/A1  @e1_first_free
move _35080_/A2  @e1_free_unless_held
