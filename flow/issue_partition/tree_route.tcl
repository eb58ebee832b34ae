# Issue partition clock tree and routing settings

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set hold_margin 5
# The memories' clock pins come this far (ps) ahead of the registers' mean at the fast corner, from a
# branch of their own, so that SRAM and register file inputs meet their 50 ps of hold without delay
# cells. Leads of 50 to 115 ps left every SRAM input at least 27 ps of hold slack at FF in run 020p,
# the register file with a lead of 10 ps as well, while each ps of lead cost nearly two of setup at SS.
set memory_clock_lead 45
# Pins more than this (ps) over the lead get delay buffers ahead of their own buffer, in rounds
set memory_clock_trim 10
set memory_clock_trim_rounds 8
set memory_clock_pins {clk rclk wclk}
# A BUFx4 drives the one small clock pin at the end of its short wire; two BUFx12f side by side at a
# register file were the worst drop of run 014 (VSS 0.529% at memory_clock_buf_29)
set memory_clock_buffer BUFx4_ASAP7_75t_L
set memory_clock_buffer_delay 20
set memory_clock_reach 25
set memory_clock_rounds 3
set memory_clock_tolerance 10
# Longest clock wire between two cells of the tree, in microns. In run 014 a wire of the operand queue's
# output gate ran 363 um with five loads across the bank array, and its far end came 100 ps later than
# the tree stage had estimated (347 ps of slew), which is most of that run's port skew. At 70 um the
# tree builder could not keep the bound (trial 024b: cells up to 111 um apart, 2,446 buffers in 19
# levels, latency 552 to 572 ps, 18,856 overflowing edges after global route and 4,049 router
# violations); at 100 um it kept it with 2,180 buffers in 17 levels and 502 to 526 ps (trial 024d:
# 15,655 edges, 928 violations, detailed route -66.1 ps against -94.3 ps, TNS -5.7 ns against -23.3 ns).
set clock_buffer_distance 100
# Skew of the whole tree, in ps: unbounded, the tree builder spent 42 ps on timing (latency 498 to
# 540 ps) while port registers may lie at most 45 ps from the mean (run 020p: 186 of 4,394 over, worst
# 63 ps). Bounded to 40 it built 24 ps, and the trial route read -33.8 ps against -51.6 ps unbounded.
set clock_max_skew 40
# Slew that the tree and global route stages repair to, in ps, with scan_en and test_mode free: 40 ps
# inside sign-off's limit, since the routed wires of the scan enable tree read up to 50 ps slower
# than these stages' estimates (run 017p: 9 scan enable pins over 0.32 ns at SS, worst 0.370 ns)
set max_slew 280

# Global route
# Repair slew after hold repair, as judged on run 012's partition
set slew_repair_after_hold 1
# Pin access takes tracks on M2 and M3, so only those keep a large reserve
set routing_adjustments {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.15}

# Detailed route
# Bound the router's wall time, so that a route that does not converge ends with its violations listed.
# At 2,700 s the router was still gaining and asked for 8,755 s more (trial 013e).
set route_time_limit 9000
# and by the router's own iteration limit. Bounded to eight iterations, the route of the four-row
# writeback port left 928 violations, 60 of them shorts on M6 at the west channel's north end, which
# the ECO stage's mending did not take up (run 024p: lvs 90 shorts). Run on, the router stopped by
# itself after 16 iterations and 40 minutes at eight threads with 362, 269 of them end-of-line
# keep-outs at the fixed edge pins and 23 shorts on M6 (run 025p). CI keeps its own bound of eight.
set route_end_iter 64
