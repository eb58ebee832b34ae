Registers, memory BIST and TAP
==============================

The control unit ``isu_control`` sits at the north end of the spine. It holds
the AXI4-Lite registers on ``clk_axi``, the March C- sequencer and the issue
counters on ``clk``, and the TAP on ``tck``. The registers and ports that you
see from outside are given in the interface document under "Registers",
"Memory BIST", "Test access port" and "Resets". This section describes how
they are built and settles the points that the interface leaves open.

=======================  ========  ==============================================
Module                   Clock     Function
=======================  ========  ==============================================
``isu_axi_regs``         clk_axi   AXI4-Lite slave, KIND and PARK, read mux,
                                   start toggle
``isu_issue_counters``   clk       the six ISSUED counters
``isu_bist_sequencer``   clk       start decision, idle window, March C-
                                   commands, BIST status and fail bits
``isu_bist_handshake``   clk       core side of the TAP handshake and the
                                   dropped bit
``isu_tap``              tck       TAP state machine, instruction and data
                                   registers, TAP side of the handshake
=======================  ========  ==============================================

The unit synthesizes to about 3,000 cells, of which about 700 are flip-flops.
It has no scan port, so it contains no clock gate. Its widest rarely loaded
register, the 150 fail bits, uses a hold multiplexer instead.

Register file
-------------

KIND and PARK are flip-flops on ``clk_axi`` and drive ``cfg_kind`` and
``cfg_park`` directly, eight bits a partition. IDENT, SHAPE and the zero of
BIST_CTRL are constants. Every other register is read straight from the
``clk`` domain, because paths between ``clk`` and ``clk_axi`` are timed as
synchronous paths. BUSY is built from ``stat_busy``, ``stat_queued`` and the
PARK register. ISSUED comes from ``isu_issue_counters``, which adds each
``stat_issue`` pulse in the ``clk`` domain. BIST_STAT and BIST_FAIL come from
the sequencer and the handshake.

The read word is selected from the address and registered into ``s_axi_rdata``
on the accepting edge, together with the response. A write updates the
register on the same edge, so a read and a write of one register accepted
together return the old value.

Byte strobe 0 covers every writable bit (KIND, PARK and BIST_CTRL bit 0).
Strobes 1 to 3 and data bits 31 to 8 are ignored.

The following behaviour is left open by the interface document and is
settled here:

* BUSY bit 9 is live, so BUSY reads 0x200 after reset, when every warp is
  parked and the partitions are empty.
* BIST_FAIL reads 0 until done is 1. The sequencer keeps the previous run's
  fail bits while a run is under way and loads the new ones when done rises.
  This gives the same view as clearing them at the start.
* BIST_CTRL reads 0 with OKAY.
* A BIST_CTRL write starts BIST only when strobe 0 is set and data bit 0 is 1.

AXI handshake
-------------

Every AXI output comes from a flip-flop on ``clk_axi``, and every ready and
valid is cleared by reset. At the port the spine also ANDs the readies and
valids with a copy of the synchronized reset on ``clk_axi``, which falls before
these registers are reset and rises before they answer again (Spine, "Clocks
and reset").

A write needs both channels at once. The slave raises ``awready`` and
``wready`` together for one cycle after an edge at which it saw ``awvalid``
and ``wvalid`` both high while no write answer waited. The address and the
data therefore transfer on the same edge. ``bvalid`` rises on that edge and
falls on the edge at which ``bready`` is high.

==========  ============================================================
Edge        Write
==========  ============================================================
n           ``awvalid`` and ``wvalid`` are seen high, readies rise
n+1         the address and the data transfer, the register is written,
            ``bvalid`` rises
n+2 on      ``bvalid`` falls once ``bready`` is high, and a new write can
            be seen on the following edge
==========  ============================================================

``arready`` is high whenever no read answer is waiting. A read transfers on
an edge at which ``arvalid`` and ``arready`` are both high. ``rvalid`` rises
on that edge and ``arready`` falls until ``rvalid`` has been taken.

Start crossing
~~~~~~~~~~~~~~

A start written to BIST_CTRL flips ``start_toggle`` on ``clk_axi``. The
sequencer compares it with its own copy on ``clk`` and takes a start in the
cycle in which they differ, then updates the copy. Because the paths are
synchronous, every toggle is seen exactly once. Both flops are cleared by
reset, so no start is made up when reset ends.

Memory BIST sequencer
---------------------

Start decision
~~~~~~~~~~~~~~

A start from the register or the TAP is accepted when BIST is not running
and every partition has been idle for 16 consecutive ``clk`` cycles. A
partition is idle when its PARK register is 0xff and its ``stat_busy`` bits
and ``stat_queued`` bit are 0, which is also BUSY bit 9. The window is needed
because the busy bits arrive two register stages late and a park needs a few
cycles to reach its partition, so a single idle sample does not prove that no
op is in flight. Ops on their way to a warp buffer count as busy in the
distributor. The window is counted continuously, so a start after a long idle
period is accepted at once. Any other start is refused.

If a register start and a TAP start arrive in the same cycle, the register
start is taken and the TAP start waits one cycle. It is then refused because
BIST is running.

``bist_running`` and ``bist_active`` are driven by the running bit. They rise
on the accepting edge and fall with the edge at which done rises.

Element table
~~~~~~~~~~~~~

After BIST_CLEAR the sequencer sends one command a cycle. The data bit is the
background that a write stores or that a read expects. The descending
elements use the complement of the address counter.

=======  ===========  ==========  ==========  ==========
Element  Order        Operations  Data        Commands
=======  ===========  ==========  ==========  ==========
clear                 BIST_CLEAR              1
0        ascending    w0          0           64
1        ascending    r0, w1      0, 1        128
2        ascending    r1, w0      1, 0        128
3        descending   r0, w1      0, 1        128
4        descending   r1, w0      1, 0        128
5        ascending    r0          0           64
drain                 idle                    24 cycles
=======  ===========  ==========  ==========  ==========

Drain and run length
~~~~~~~~~~~~~~~~~~~~

The result of the last read returns to the sequencer 8 cycles after the
sequencer's command register sends the read.

======  ==============================================================
Cycle   Stage
======  ==============================================================
0       sequencer command register
1       row slice register
2       partition input register
3       collar command register
4       SRAM read, compare enable
5       collar fail flop
6       partition output register
7       row slice register, sampled by the sequencer at the next edge
======  ==============================================================

The sequencer waits 24 cycles after the last command before it samples
``bist_fail``. The 16 spare cycles cover added stages on the command bus or on
the fail bits. Counting the clear, the 640 March commands and the drain,
``bist_running`` is high for 664 ``clk`` cycles, within the limit of 800.

When the drain ends, running clears, done sets, fail is loaded with the OR of
``bist_fail`` and the 150 bits are held for BIST_FAIL and the TAP. A reset
returns the sequencer to idle at once, so a running BIST is abandoned and
``bist_active`` falls.

Status bits
~~~~~~~~~~~

============  =========================  ===========================  =========
Bit           Set                        Cleared                      Reset
============  =========================  ===========================  =========
running       accepted start             end of the drain             0
done          end of the drain           accepted start               0
fail          end of the drain, if any   accepted start               0
              fail bit is 1
refused       refused start              accepted start               0
dropped       see the handshake below    accepted start               0
source        accepted start from the    accepted start from the      0
              TAP                        register
============  =========================  ===========================  =========

Test access port
----------------

The TAP follows the IEEE 1149.1 state diagram with 16 states. The state
register, the instruction register, the request flop and the ``tdo`` flop
have an asynchronous reset on ``trst_n``. The shift registers and the
synchronizers have none. The instruction register is loaded on the falling
edge of ``tck``, with the shift register in Update-IR and with IDCODE in
Test-Logic-Reset.

One 156-bit shift register serves every data register. ``tdi`` enters at bit
155 for BIST_STATUS, at bit 31 for IDCODE and at bit 0 for the one-bit
registers, and ``tdo`` is taken from bit 0.

============  ======  ==================================================
Instruction   Length  Capture-DR value
============  ======  ==================================================
IDCODE        32      0x1A150001
BIST_START    1       0
BIST_STATUS   156     ``{fail[149:0] & done, status[5:0]}``, with done
                      as described under "Crossings"
BYPASS        1       0
============  ======  ==================================================

Update-DR of BIST_START with bit 0 set raises the request when no handshake
is under way, which means that the request and the synchronized acknowledge
are both low. ``tdo`` is loaded on the falling edge of ``tck``: in Shift-IR
with bit 0 of the instruction shift register, in Shift-DR with bit 0 of the
data shift register, and with 0 in every other state.

TAP handshake
-------------

The TAP passes a start to the core with a four-phase level handshake.

=====  ====================================================================
Step   Action
=====  ====================================================================
1      Update-DR of BIST_START sets the request flop on the falling edge
       of ``tck`` in Update-DR
2      the core sees the synchronized request with its acknowledge low,
       accepts or refuses the start and sets the acknowledge (``clk``)
3      the TAP sees the synchronized acknowledge and clears the request
4      the core sees the request low and clears the acknowledge
=====  ====================================================================

The request synchronizer in the core is never reset. The core raises no
acknowledge from the cycle in which its synchronized ``rst_n`` falls, three
cycles before its reset, until the reset ends, so the TAP keeps a request that
stands at a reset until the reset ends. A request raised after ``rst_n`` falls
crosses a synchronizer as long as the one of ``rst_n``, so the core never
takes it before that cycle. In the first cycle after the reset the core
acknowledges a synchronized request that is still high without a start and
sets the dropped bit. An acknowledge that was already high when the reset came
stays high until the request falls, so a start taken before the reset
completes its handshake and is not reported as dropped.

The reset clears the dropped bit, and an accepted start clears it later. The
record of a standing start is the TAP's request flop alone, because the
core's synchronizer, acknowledge and reset pipeline have no reset of their own
and can start in any state after power-up, while ``trst_n`` gives the request
flop a known value. A flop in the core cannot tell the first ``clk`` edge after
power-up from a later cycle of a long reset.

``trst_n`` clears the request flop but not the synchronizer of the
acknowledge. If the core has already acknowledged the request, its
acknowledge stays high until the core sees the request low, the start runs or
is refused once, and the TAP can raise a new request only after the
acknowledge has fallen. If the core has not yet acknowledged it, which
includes a request standing during a core reset, the start is lost and no
status bit changes.

After power-up, give ``trst_n`` a falling edge before or together with
``rst_n``. The request flop is then low when the first reset ends, so the
dropped bit reads 0 after it from every power-up state.

Crossings
---------

Signals between ``tck`` and ``clk`` cross only as listed here. Every
synchronizer is an ``isu_sync2``.

================  ==========  ==========  =========================================
Signal            From        To          Crossing
================  ==========  ==========  =========================================
request           tck flop    clk         ``isu_sync2`` in the core, never reset
acknowledge       clk flop    tck         ``isu_sync2`` in the TAP
status[5:0]       clk flops   tck         one ``isu_sync2`` a bit, done
                                          qualified as below
fail[149:0]       clk flops   tck         no synchronizer, qualified by the
                                          synchronized done bit
================  ==========  ==========  =========================================

The fail bits change only on the edge at which done rises, and a new start
clears done without touching them. The synchronized done bit is therefore 1
only while the fail bits are stable. The six status bits are synchronized one
by one, so bits that change on one ``clk`` edge can be seen a ``tck`` edge
apart. To keep done and fail of one run together, the TAP takes done as 1
only while the synchronized done bit is 1 and the synchronized fail bit equals
the OR of the fail bits, and it ANDs each captured fail bit with that done.
A capture with done set therefore carries the fail bit and the fail bits of
the run that set it. The other bits can still show a mix of old and new
values for one ``tck`` period.

Paths between ``clk`` and ``clk_axi`` need no synchronizer: the start toggle,
the PARK bits used in the idle test, and every status read.

State
-----

======================  ========  =====  ======================================
State                   Clock     Bits   Reset
======================  ========  =====  ======================================
KIND, PARK              clk_axi   96     0x00 and 0xff for each partition
write ready, bvalid     clk_axi   2      0
arready, rvalid         clk_axi   2      0
response errors         clk_axi   2      none, read only with a valid
read data               clk_axi   32     none, read only with ``rvalid``
start toggle            clk_axi   1      0
start copy              clk       1      0
ISSUED counters         clk       192    0
idle window             clk       5      0
status bits             clk       6      0
March position          clk       10     none, loaded by an accepted start
command                 clk       2      BIST_IDLE
address and data        clk       7      none, qualified by the command
fail bits               clk       150    none, read only while done is 1
request synchronizer    clk       2      none
acknowledge             clk       1      none, falls in reset with the request
reset history           clk       1      none, follows ``rst``
TAP state               tck       4      Test-Logic-Reset on ``trst_n``
instruction             tck fall  4      IDCODE on ``trst_n``
instruction shift       tck       4      none
data shift              tck       156    none
request                 tck fall  1      0 on ``trst_n``
``tdo``                 tck fall  1      0 on ``trst_n``
synchronizers           tck       14     none
======================  ========  =====  ======================================
