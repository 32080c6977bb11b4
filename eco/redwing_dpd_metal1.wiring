# RELEASE 2.1 METAL-ONLY ECO: THE SEQUENCER'S LATCH LOAD GATED BY THE CORE RESET
# The wiring of eco/latch_reset.patch into release 2.0's top, in the format of
# flow/functional_eco/spare_wire.tcl. Nets and cells are named as in that
# release's final database.
#
# In release 2.0 the sequencer's trigger decision leaves synthesis on two
# roots, each driving one buffer tree:
#   _04989_, AOI21 _16275_, is start, into gain302/A;
#   _05010_, AO21 _16296_, is its complement, into gain301/A.
# The trees end on the D inputs of 163 registers: the 150 latch registers
# (power_latched, reference_latched, config_base), the latch event register
# u_latch.held, and 12 registers with the synchronous core reset ahead of
# start (state[1], issue_active, issue_lane, issue_slot, drop_done), for which
# the gate changes nothing.
# The core reset reaches the sequencer on two nets beside the roots:
#   _11723_, AND2x4 _15348_, is high while the core is in reset;
#   _11724_, INVx2 _15349_, is its complement, core_reset_n.
# Group spare_c7_r1, 15 um south of the roots and the nearest group, gives
# one NOR2 and one NAND2:
#   start & core_reset_n    = NOR2(_05010_, _11723_)  into gain302/A
#   ~(start & core_reset_n) = NAND2(_04989_, _11724_) into gain301/A
# so both trees carry latch_load of the patch, and both roots keep one load.
new_net redwing_dpd_metal1_latch_load
new_net redwing_dpd_metal1_latch_load_n

# NOR2: latch_load, into the start tree
disconnect spare_c7_r1_nor A
disconnect spare_c7_r1_nor B
connect spare_c7_r1_nor A _05010_
connect spare_c7_r1_nor B _11723_
connect spare_c7_r1_nor Y redwing_dpd_metal1_latch_load
disconnect gain302 A
connect gain302 A redwing_dpd_metal1_latch_load

# NAND2: its complement, into the complement tree
disconnect spare_c7_r1_nand A
disconnect spare_c7_r1_nand B
connect spare_c7_r1_nand A _04989_
connect spare_c7_r1_nand B _11724_
connect spare_c7_r1_nand Y redwing_dpd_metal1_latch_load_n
disconnect gain301 A
connect gain301 A redwing_dpd_metal1_latch_load_n
