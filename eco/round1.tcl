# ============================================================================
# round1.tcl
# First timing ECO round at 7.187 ns
# ============================================================================

# Sourced by flow/eco_round.tcl with the function SDC at 7.187 ns and
# sign-off's parasitics at both corners. Flops, macros and clock-tree cells
# are dont_touch here, so the repair leaves them alone.

# ---------------------------------------------------------------- buffer chains
# On the sixth routed database, timed at 7.187 ns, the worst internal path
# (u_fft.inverse to a twiddle partial product of lane 0) ran through 16
# rebuffer cells in series, each a buf_1 driving only the next one on a few
# microns of wire: 2.3 ns of pure delay, strung by the flow's setup repair
# on a side path. The block held 4 such chains of 7 to 18 cells, and two of
# 2 on the port paths from seq_res_ready and seq_cfg_valid. Every run of
# single-load rebuffer cells on a path within 0.05 ns of failing is
# cut down to its last cell, which keeps driving the load's wire. Repeaters
# on long wires (wire*) and hold buffers are not touched.
source $::env(PROJECT_ROOT)/eco/common.tcl
set chain_slack 0.05
set hold_before [hold_slacks 0.3]

set chain [chain_cells $chain_slack]
set bypassed 0
foreach name $chain {
  incr bypassed [bypass_buffer $name]
}
utl::info FLW 9211 "round 1: $bypassed of [llength $chain] rebuffer cells in series taken out, on paths within $chain_slack ns"

# ---------------------------------------------------------------- surplus buffers
# The second worst internal path of the sixth database at 7.187 ns
# (u_fft.inverse to u_twiddle_multiplier.ir_low[15] of lane 0) is made of
# xor2_1 and xnor2_1 stages, the only drive of those cells, with single-load
# buffers between them on nets of 6 to 30 fF: place17414, a buf_1 between
# two xor2 stages (0.16 ns), and place16594, a buf_2 ahead of the capturing
# flop (0.21 ns). Sizing cannot speed the xor stages up, and such a buffer
# neither isolates a fanout nor drives a long wire. Every single-load buffer
# on a path within 0.10 ns of failing whose output net is at most 15 fF is
# taken out; its driver then drives the one load.
set surplus [short_buffers 0.10 15.0]
set bypassed 0
foreach name $surplus {
  incr bypassed [bypass_buffer $name]
}
utl::info FLW 9212 "round 1: $bypassed of [llength $surplus] single-load buffers on short nets taken out"

# ---------------------------------------------------------------- sizing
# The failing paths end in lane 0 of the FFT (a2_im, a2_re and the twiddle
# multiplier's partial products) and at link registers behind the ports
# seq_res_ready and seq_cfg_valid, with buf_1 and buf_2 stages that drive
# long wires. Sizing those stages up changes no connection, so every other
# wire stays. Pin swaps are left out: in a trial on the sixth database a
# swap on an xor2 of the twiddle multiplier was routed 4 fF longer than the
# net it replaced, and sign-off read that path 0.08 ns later than the
# repair had. The repair's view keeps the old parasitics of every net that
# it changes, and on that trial sign-off read the worst path 0.14 ns worse
# than the session had, so the margin is 0.10 ns.
set eco_margin 0.10
repair_timing -setup -setup_margin $eco_margin -sequence "sizeup" -skip_buffer_removal \
  -skip_last_gasp -max_passes 50 -verbose

# ---------------------------------------------------------------- hold
# Only the hold that this round made worse is mended (eco/common.tcl), with
# one sg13g2_dlygate4sd1_1 ahead of each such endpoint.
lassign [mend_hold $hold_before 0.3 0.05 sg13g2_dlygate4sd1_1 0.3] mended left
utl::info FLW 9213 "round: $mended delay cells for hold, $left endpoints left"

# Buffering long nets and cloning drivers of high fanout are left out. Both
# build Steiner trees from global routes, which a session that starts from a
# routed database does not hold (RSZ-0074 on the first buffered net).
# Moving cells towards their loads is left to the legaliser, which places
# only the cells of the round.
