# Port groups of lcal's boundary

# Name, direction and port patterns of each group that the Liberty test
# compares; every port of a group shares its clock and budget.
set port_groups {
    slc_soft   in  {slc_soft*}
    dec_flip   in  {dec_flip*}
    sync_pulse in  {sync_pulse}
    eq_in      in  {eq_frz_req eq_upd_ack}
    ring_in    in  {ring_i_vld ring_i_dat*}
    llr_out    out {llr_out*}
    eq_out     out {eq_frz_ack eq_upd_req}
    ring_out   out {ring_o_vld ring_o_dat*}
}

# Sides that the test compares: setup at the slow corner, hold at the fast
set test_sides {max slow min fast}
