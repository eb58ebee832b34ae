019 Macro pair from the row bit, either-entry drain, both levels laid out again
==============================================================================

This run lays out both levels again after an RTL repair of the register
banks: the sustained mix still missed 0.99 rows per cycle when every register
that a warp names gives one macro pair. 019p is the partition of commit
``c5d0d1e`` and 019t the top rebuilt on 019p's views, both at eight threads.
019b and 019c were partitions of two later bank changes, not kept.

The sustained mix with a one-pair allocation
--------------------------------------------

Under the bank map of ``f602201`` the pair of a row was the parity of the
warp's bits and bit 2 of the register. A warp that names only registers whose
bit 2 is 1 XOR its parity reads and writes a single pair. The bank's two-row
write queue drained only in cycles in which that pair was not read, filled
during runs of reads, turned urgent with another row waiting and held back a
read, which took the select a slot. The bench has two such allocations now,
``+regs=pair`` (that one) and ``+regs=bank`` (the first source's row 0 and the
second's row 1 both in bank 0, so every row reads bank 0, and a destination
row there too):

=============================== ============== ==============
``workload_pop_rows``           before         ``c5d0d1e``
=============================== ============== ==============
``+regs=pair``, random lanes    0.9840 (fail)  0.9990
``+regs=bank``, 30-cycle lanes  0.9802 (fail)  1.0000
``+regs=bank``, random lanes    0.9623 (fail)  0.9933
spread, random lanes            0.9967         0.9992
=============================== ============== ==============

Commit ``c5d0d1e`` makes three changes and adds no storage:

- The pair is the parity of the warp's bits and the row bit. An op's row 0
  and row 1 are granted back to back, so in each bank they read opposite
  pairs whatever registers the op names. The mapping alone lifted
  ``+regs=pair`` to 0.9980, but ``+regs=bank`` stayed at 0.9880 with random
  lanes (no register allocation can keep one bank's reads in one pair, but
  one bank can be read in every row).
- The queue drains its oldest write when that pair is free, and else the
  younger one when its pair is free: 0.9888.
- A full queue is urgent only when both its writes share a pair (with one in
  each pair one drains in every cycle): 0.9933.

The four-row queue of 018a was not tried again. By counting (not simulated),
an allocation that the mix allows, with every row reading bank 0 and each op
writing a row there, all in one pair under the former map (bit 2 fixed as
well), asks about 1.4 accesses a cycle of that pair, which no queue depth can
serve; under the new map an op's two rows read that bank in both pairs.

The probes now carry each queued write's bank row from the writeback pins
(the queue may drain either entry) and fail a bank write of a row that no
entry holds; with the drain's tag taken from the wrong entry they fail.

019b and 019c
-------------

The layout of ``c5d0d1e`` (019p) missed setup at the SRAMs' pins more than
018p: the pair's write row, and for its enable the drained entry, follow the
bank read through the drain choice. Two changes moved the choice onto
registers:

- 019b, commit ``3b10d31`` (each pair's row and data chosen from the
  entries' pair bits, only the enables after the read): global route -159.6
  ps, TNS -186.4 ns, with the SRAMs' write data pins at 1,767 endpoints
  (-90.5 ns), since the pair bits are a parity of tag bits ahead of a select
  of 512 loads. Its detailed route ended with 265 markers and -176.5 ps (TNS
  -17.9 ns), the worst from the read pair's register into the output queues;
  no ECO was run.
- 019c, commit ``3fc2a60`` (the pair bit and each pair's choice kept in
  registers): the write data pins fell to 555 endpoints (-20.0 ns) at global
  route, but the placement routed worse: global route overflow 14,045 tracks
  and -223.8 ps, detailed route 3,280 markers and -137.9 ps (TNS -75.1 ns).
  Stopped at the start of the ECO stage.

With no time for another placement in this pass, the RTL returned to
``c5d0d1e`` (commit ``1da9715``), whose layout is the one signed off. Moving
the pair's write choice onto registers stays open for the next layout.

The partition was built twice from ``c5d0d1e`` at eight threads (once in
this build folder, once again in a second one to restore the stage
databases that 019c had overwritten): placement, routes, ECO, final DEF,
netlist and views came out identical.

Results
-------

019p and 019t were built from the RTL of ``c5d0d1e`` with the flow of
``9829304`` (partition) and ``2fbf6f0`` (top), both unchanged, at eight and six
threads, and signed off whole with ``--record`` (019p at ten jobs on the
tree of commit ``1da9715``, 019t at twelve on that of ``6176c86``, whose
``hazards`` adds the writes into one macro pair; the RTL is the same).

=================== ============== ============== ==============
Figure              018p / 018t    019p / 019t    Limit
=================== ============== ============== ==============
Partition cells     58,044         57,675         about 49,000
Partition setup     -27.1 ps       -47.6 ps       0
Partition hold      +7.0 ps        +5.7 ps FF     0
Partition slew      pass           pass           0.32 ns
Partition port skew 47.9 ps        49.2 ps        45.45 ps
Partition drop      0.32%          0.32%          0.5%
Routing, drc, lvs   pass; top drc  pass           none
                    not ended
Top setup           -37.5 ps       -33.9 ps       0
Top hold            +8.3 ps        +10.7 ps FF    0
Top slew            pass           6 pins over    0.32 ns
Top drop            1.80%          1.75%          1.9%
Both levels, 1.25x  2.65%, hand    2.58%, hand    3%
Flat timing, slow   -31.1 ps       -62.9 ps       0
=================== ============== ============== ==============

Sign-off's lines for 019p (``SIGNOFF OPEN``, 25 checks pass)::

   fail setup/func/SS: -0.047649 ns (at least 0), u_operand.g_entry[1].value[70]$_DFF_P_/QN to u_regfile.g_bank[2].u_bank.g_pair[0].g_half[1].u_sram.u_ram/ce_in; 1082 of 46289 endpoints miss, by 19.92 ns in all
   fail port_skew/func/SS/clk: 0.049247 ns (at most 0.04545), stat_busy[3]$_DFF_P_/CLK at 0.4196, mean 0.4689; 5 of 4394 port registers over
   PASS  ir  drop/VDD 0.31486 %, drop/VSS 0.316 % (at most 0.5), at 86.48 mW
   PASS  gatesim  24 of 24 items passed; PASS mutants (93.3% and 90.0% with the extra bench; 83.3% and 75.0% by the design's bench alone)

And for 019t:

   fail setup/func/SS: -0.033875 ns (at least 0), opnd3_ready to u_partition3/opnd_ready; 255 of 39430 endpoints miss, by 1.511 ns in all
   fail min_period/func/SS: -0.061588 ns (at least 0), u_partition0/clk; 6 of 6 endpoints miss, by 0.3695 ns in all
   fail slew/func/SS: 6 pins over; worst u_partition5/opnd_data[1395] 0.3258 ns (at most 0.32), u_partition1/opnd_data[1395] 0.3258 ns (at most 0.32)
   fail port_buffers: 12774 ports meet logic with no buffer or pad between
   PASS  gatesim 24 of 24, lvs, mutants (83.3% and 90.0% by the design's bench alone)

The top's run had not ended when these records were written: its timing
audit was still running, so its clock, SDC and exception checks and its
verdict are not recorded here. It had passed lock, size, design, structure,
placement, bench, equivalence, coverage, crossings, RTL, gate simulation,
grid, parasitics, corners, macros, power, mutants, lvs, ir (1.72% VDD, 1.75%
VSS against 1.9%), routing and drc (926 windows, 8,557 s). The drop of both
levels at 1.25 times the power, (0.32% + 1.75%) x 1.25 = 2.58%, is taken by
hand from the two runs' drop figures.

The partition's mutants check, run again alone on the bench of ``6176c86``
(``--only mutants``, not recorded): 86.7% and 75.0% by the design's bench
alone.

Own checks on 019p and 019t: scan shift (16 and 17 chains), reset from X,
BIST and TAP (good and stuck SRAM), idle power (3.2%: cluster 11.4 mW idle
against 356.3 mW in the workload), equivalence of both routed netlists and
the design figures (SLVT 20.0% and 14.2%, start utilization 62.25%, final
69.72%, top 79.93%, channels 8.64 um) pass; flat timing fails at the slow
corner (-62.9 ps, ``opnd3_ready`` into a partition's operand queue output
register, hold +20.4 ps) and passes at the fast corner by hand (+156.6 ps,
+8.2 ps). ``make bench`` passes its 24 runs and ``make bench-powerup`` 1,500
of 1,500 states on this RTL.

CI's layout part was replayed outside CI on this RTL: the partition's
detailed route at eight threads ends within the 900 s bound as in the full
build (262 markers, -80.2 ps, -23.9 ps at FF), and the top built on the
partition's placement views routes with no marker at -63.5 ps and -19.4 ps at
FF. The gate's rows now hold these figures. ``make ci`` itself was not run
from a clean clone.
