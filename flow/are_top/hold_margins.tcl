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
# the top's registers, the flat check from the engine's, which the slices' registers set: an
# input keeps less hold in the flat check than in sign-off by as much as the top's registers
# come after the slices'. The margin is that offset on the layout as it stands, at the corner
# where it is larger (top_less_slices, clock_balance.tcl), the 5 ps of hold that each reading
# is to keep, and 1.7 ps for the wires that the ECO's own routes give the new cells. The
# offset is taken against the slices' mean rather than the engine's, which the top's own
# registers pull some 1 ps towards the top's, so the margin errs by that much on the safe side.
set PORT_HOLD_BASE 6.7
proc input_hold_margin {} {
  set offset [tcl::mathfunc::max {*}[lmap corner {slow fast} {top_less_slices $corner}]]
  set margin [expr {round(10 * ($::PORT_HOLD_BASE + max(0.0, $offset))) / 10.0}]
  puts [format "input hold: margin %.1f ps, the top's registers %+.1f ps after the slices'" $margin $offset]
  return $margin
}
set PORT_HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# The ingress inputs into the slices get their hold once, in the ECO stage, on the balanced
# tree and extracted parasitics; the slices carry most of it (flow/are_slice/hold_margins.tcl).
set INGRESS_INPUTS {s*_in_valid s*_in_data[*] s*_in_last}

# The input buses whose paths the port padding serves, which keep PORT_HOLD_MARGIN: every
# input but the clocks, the resets and scan_en (flow/are_top/eco.tcl).
proc padded_input {bus} {
  expr {$bus ni {clk ref_clk rst_n ref_rst_n scan_en}}
}
