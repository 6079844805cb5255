# Spare-cell map of the release 2.1 ECO: the commit state machine leaves a core reset in STALE
# (state 5), where it acknowledges a request without taking it and keeps cfg_ready low.
#
# Four registers change their next state, each by one term added in front of its D pin:
#   state[0], state[2]  reset to 1: next = old | rst
#   commit_busy         follows the request in STALE: next = old | STALE & request & ~rst
#   cfg_ready           is not set in STALE: next = old & (~STALE | cfg_ready)
# The flops have only QN, so the terms are written on the complements.
#
# gate LABEL SPARE MASTER PIN SOURCE ...  a spare cell takes the function, its output net is eco_LABEL
# drive PIN LABEL                         PIN leaves its start net for the gate's output
# A SOURCE is a gate's label or INSTANCE/PIN, the net on that pin in the start layout.

# STALE decode, by the rdy flop
gate stale_s0_s2  spare_37_4 NOR2x1_ASAP7_75t_R  A u_regs.u_commit.state[2]$_SDFFE_PP0P_/QN B u_regs.u_commit.state[0]$_SDFFE_PP0P_/QN
gate not_stale    spare_37_2 NAND2x1_ASAP7_75t_R A stale_s0_s2 B u_regs.u_commit.state[1]$_SDFFE_PP0P_/QN

# cfg_ready held in STALE
gate ready_q      spare_37_5 INVx2_ASAP7_75t_R   A u_regs.u_commit.cfg_ready$_SDFFE_PP0P_/QN
gate ready_next   spare_37_7 AO22x1_ASAP7_75t_R  A1 u_regs.u_commit.cfg_ready$_SDFFE_PP0P_/D A2 not_stale B1 u_regs.u_commit.cfg_ready$_SDFFE_PP0P_/D B2 ready_q

# state[0] reset to 1; the reset's complement is the one its AND already takes
gate state0_old_n spare_37_6 INVx2_ASAP7_75t_R   A u_regs.u_commit.state[0]$_SDFFE_PP0P_/D
gate state0_next  spare_37_3 NAND2x1_ASAP7_75t_R A state0_old_n B u_regs._6417_/A

# commit_busy follows the request in STALE
gate stale_request spare_64_4 NOR2x1_ASAP7_75t_R A not_stale B u_regs.u_commit.u_request_sync.stage[1]$_DFF_P_/QN
gate busy_next    spare_64_7 AO22x1_ASAP7_75t_R  A1 stale_request A2 u_regs._6877_/C1 B1 u_regs.u_commit.commit_busy$_SDFFE_PP0P_/D B2 u_regs.u_commit.commit_busy$_SDFFE_PP0P_/D

# state[2] reset to 1
gate state2_old_n spare_64_5 INVx2_ASAP7_75t_R   A u_regs.u_commit.state[2]$_SDFFE_PP0P_/D
gate state2_next  spare_64_2 NAND2x1_ASAP7_75t_R A state2_old_n B u_regs._6422_/A

drive u_regs.u_commit.state[0]$_SDFFE_PP0P_/D state0_next
drive u_regs.u_commit.state[2]$_SDFFE_PP0P_/D state2_next
drive u_regs.u_commit.commit_busy$_SDFFE_PP0P_/D busy_next
drive u_regs.u_commit.cfg_ready$_SDFFE_PP0P_/D ready_next
