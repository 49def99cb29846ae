# Hold margins of the top (ps), read by its stages and by the hold-cause report

# Hold repair in the ECO stage, on extracted parasitics that match sign-off's.
set ECO_HOLD_MARGIN 8.0

# Setup repair in the ECO stage keeps this much, and hold repair leaves it. Without it a
# layout of this flow left the job table's broadcast from u_cfg to the slices' jt_entry pins
# 18.0 ps of setup, and with 25 ps for setup repair but 15 ps for hold repair another left
# nack_ready 21.6 ps, where the top is to keep at least 22.9 ps (run hold_rework). The
# routes of the ECO's own edits took up to 3.4 ps of it.
set ECO_SETUP_MARGIN 28.0

# Every input path with less hold slack than PORT_HOLD_MARGIN takes a delay cell, sized to what
# it lacks, in the ECO stage. Sign-off counts the input budgets from the mean clock arrival of
# the top's registers, the flat check from the chip's. On release 1.3's layout, whose flow read
# the configuration input cfg_data[31] at 22.4 ps, sign-off read it at 12.7 ps and the flat
# check at 7.4 ps: 9.7 ps of that gap came from the flow's own extraction, which the stages
# no longer use (flow/extract.tcl), and 5.3 ps from the two reference registers, the flat
# check's clocked 5.2 ps before sign-off's at the fast corner (run hold_rework). The margin is
# that 5.3 ps, the 5 ps of hold that each reading is to keep, and 1.7 ps for the wires that
# the ECO's own routes give the new cells.
set PORT_HOLD_MARGIN 12.0
set PORT_HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# The ingress inputs into the slices get their hold once, in the ECO stage, on the balanced
# tree and extracted parasitics; the slices carry most of it (flow/are_slice/hold_margins.tcl).
set INGRESS_INPUTS {s*_in_valid s*_in_data[*] s*_in_last}

# The input buses whose paths the port padding serves, which keep PORT_HOLD_MARGIN: every
# input but the clocks, the resets and scan_en (flow/are_top/eco.tcl).
proc padded_input {bus} {
  expr {$bus ni {clk ref_clk rst_n ref_rst_n scan_en}}
}
