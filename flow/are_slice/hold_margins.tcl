# Hold margins of the slice (ps), read by its stages and by the hold-cause report

# Hold repair in the ECO stage, on extracted parasitics that match sign-off's and with the
# constraints read again on them, as sign-off reads them. Sign-off is to read at least 5 ps;
# the other 2 ps are for the routes of the ECO's own cells.
set ECO_HOLD_MARGIN 7.0

# The ingress inputs get their hold once, in the ECO stage, from delay cells sized to what each
# path lacks. Their margin is what the chip's path asks of the slice, so that the top pays no
# hold cell on them: the top's path from an s<k>_in_data port through its port buffer to the
# slice pin keeps some 22 ps less hold than the slice's own reading of the bit (release 1.3,
# s0_in_data[100] against in_data[100], run hold_rework), and the top then wanted 12 ps at its
# ports. The top's input margin is now 6.7 ps and the offset of its registers from the
# slices', as its layout stands (flow/are_top/hold_margins.tcl); make hold-causes shows
# whether the top pays a cell on these paths. The earlier stages leave these paths alone,
# since their estimates miss the routed clock.
set PORT_HOLD_MARGIN 36.0
set INGRESS_INPUTS {in_data[*] in_valid in_last}
set PORT_HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The input buses whose paths the port padding serves, which keep PORT_HOLD_MARGIN.
proc padded_input {bus} {
  expr {$bus in {in_data in_valid in_last}}
}
