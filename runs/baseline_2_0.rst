baseline_2_0: power and register enables of release 1.1
=========================================================

This run is the power and enable baseline for release 2.0. It was measured
on the sign-off run release_5 of release 1.1 (ECO configuration) and decides
which registers get a clock gate in place of their enable multiplexer.
``make enable-baseline`` repeats it from the committed script and the
release build, which are named by ``BASELINE_RUN`` (or, one by one, by
``BASELINE_SIGNOFF``, ``BASELINE_SYNTH`` and ``BASELINE_FINAL``) on the make
command line. The inputs are release_5's sign-off report with its
per-instance power and its workload activity on the final netlist, the
synthesized netlist, the final netlist, the RTL in ``rtl/`` and the TT
Liberty views of the cells and memories.

Power at the workload
---------------------

The sign-off power is 185.2 mW at TT on ``+test=workload`` (31.87 us). The
memories' 134.6 mW holds 72.6 mW from their Liberty views and 62.0 mW of
fixed table figures (5.0 mW for each 256x256, 2.0 mW for each 256x64 and
1.0 mW for each 64x64). The internal, switching and leakage split covers
everything except the table part.

=====================================  ========
Part                                   mW
=====================================  ========
Clock network                          11.66
Sequential                             26.52
Combinational                          12.42
Memories, Liberty part                 72.65
Memories, table part                   62.00
Total                                  185.25
Internal                               102.63
Switching                              17.43
Leakage                                3.19
=====================================  ========

Every memory clock pin costs 1.345 pJ on each edge, whatever its enable
does. Clock pins account for 69.09 mW, which is 95% of the Liberty part.
The remaining 3.56 mW is leakage (2.96 mW), switching on the read data nets
(0.53 mW) and internal power on the other pins (0.07 mW). The "gated" column
gives the clock pin power if each clock toggled only in cycles where the
enable pin is high (``ce_in``, and ``wen_in`` or ``ren_in`` for the
two-clock register files). The access column gives the mean static
probability of those enables in the workload. With gated clocks the memory
clock pins would draw 13.39 mW instead of 69.09 mW.

==================  =====  ========  =========  =====  ===========  =========  =======
Macro               Count  Internal  Clock pin  Gated  Access       Switching  Leakage
==================  =====  ========  =========  =====  ===========  =========  =======
fakeram_256x64      7      20.01     20.01      0.02   0.001        0.001      0.90
fakeram7_256x256    8      22.89     22.87      2.78   0.121        0.336      1.03
fakeregfile_64x64   8      26.25     26.21      10.59  0.249 write  0.193      1.03
                                                       0.880 read
==================  =====  ========  =========  =====  ===========  =========  =======

The context and prefetch memories are enabled in about one cycle in a
thousand on this workload, so almost all of their 20 mW is idle clocking.
The port buffers are accessed in 12% of core cycles. The FIFOs are read in
88% of link cycles, so gating their read clock gains little.

Enable multiplexers
-------------------

Synthesis left 15,782 registers with an enable (``$_DFFE_`` and
``$_SDFFE_``). The gate that drives D is counted for each one, together with
any inverter that feeds the register's own output back and drives nothing
else. These gates and inverters take 2,058.7 um2, which is about 11% of the
placed standard-cell area (18,374 um2). Most of the D gates are AO32x1.

===============  =========  =====  =========  ========
Module           Registers  Gates  Inverters  Area um2
===============  =========  =====  =========  ========
wde_sge_walk     5,504      5,504  2,408      713.21
wde_align        3,167      3,167  2,028      463.67
wde_prefetch     2,675      2,675  843        303.13
wde_sched        1,053      1,053  684        152.75
wde_frame_build  1,336      1,336  107        147.93
wde_port_link    808        808    167        109.76
wde_done_queue   496        496    32         71.92
wde_ahb_regs     281        281    14         41.45
wde_ctx_pipe     234        234    1          27.59
wde_core_regs    228        228    24         27.28
===============  =========  =====  =========  ========

Enable groups
-------------

The RTL was flattened at the register level by Yosys (``read_slang``,
``proc``, ``flatten``, ``opt_dff``). Registers that share a clock, an enable
net and (for ``$sdffe``) a synchronous reset make up one group. This gives
1,014 enable groups with 15,400 registers, plus 85 groups of 8,646 registers
without an enable, which are grouped by clock and module. A group is named
by its enable net where that net has an RTL name, and otherwise by its
first register.

The enable activity was read from the sign-off activity of the final
netlist. For each register, the AND term of its D gate that holds the
register's own output is followed back through buffers and inverters to its
source net. The static probability of that net is the fraction of cycles in
which the register holds, and its toggle rate is divided by the group's
clock frequency. Synthesis and repair make several copies of a wide enable,
so the figures are averaged over the registers for which the term was found.
The "found" column gives that share. The copies of one enable agreed within
0.002 in every group but plan_read_valid, whose copies give 0.002 to 0.015.

For each group, the estimate weighs the idle clock pin power of its flops
against one ICGx1_ASAP7_75t_L (0.262 um2) and the multiplexer area that the
gate would remove. The flop figure is the Liberty internal energy of the
SDFHx1 clock pin in the holding states at a 30 ps slew. This is 0.636 fJ an
edge, and the median idle flop in the sign-off power gives 0.636 fJ as well.
The gate's cost is the internal energy of its clock pin, plus that of its
output arc loaded by the group's clock pins.

A group is kept if it is a synchronizer stage, the pass-through stage, or
launches a clock-domain crossing (a register output that reaches a register
of another clock through logic alone). It is also kept if it is already
behind a frame builder clock gate, has fewer than 4 registers or less
multiplexer area than the gate, loads in 90% or more of its cycles, or has
an enable that could not be found. Everything else is gated. That is 378
groups with 11,992 registers. Together they save 14.14 mW of flop clock pin
power, net of the gates, and 1,446 um2 of multiplexers, net of one gate
each.

Groups over 32 bits follow. Loads and toggles are per cycle of the group's
clock, and "saved" is the idle flop clock pin power in mW. Groups repeated
per port or per walker grant entry are listed once, with their count.

=========================================  ========  =====  =====  =========  =====  =======  =====  ======================================
Group (registers)                          Clock     Count  Width  Found      Loads  Toggles  Saved  Decision
=========================================  ========  =====  =====  =========  =====  =======  =====  ======================================
align.act (align.residue, word_index)      core_clk  1      2088   0.60       0.061  0.043    2.649  gate
walker.returning (walker.walk)             core_clk  1      1608   0.94       0.002  0.004    2.168  gate
copy_a and copy_b address, data, port      core_clk  1      801    -          -      -        -      keep, not an enable
pt_middle, pt_out                          core_clk  1      576    -          -      -        -      keep, pass-through stage
plan_read_valid (prefetch.staged_*)        core_clk  1      550    1.00       0.003  0.006    0.741  gate
registers.done_queue.entries               core_clk  1      496    -          -      -        -      keep, not an enable
port[n].link inputs and state              link_clk  1      360    -          -      -        -      keep, not an enable
core_reset_sync and core synchronizers     core_clk  1      356    -          -      -        -      keep, synchronizer stage
contexts.address_valid (check_*)           core_clk  1      309    1.00       0.001  0.002    0.417  gate
align.hold (align.stage_*)                 core_clk  1      284    0.30       0.840  0.320    0.061  gate
align.write_now (merge_*)                  core_clk  1      267    1.00       0.486  0.324    0.186  gate
align.beat_free (align.beat_*)             core_clk  1      262    0.76       0.841  0.318    0.056  gate
align.read_ready (align.skid_*)            core_clk  1      262    0.21       0.842  0.316    0.056  gate
port[n].builder.read_data                  core_clk  8      256    -          -      -        -      keep, already behind a clock gate
scheduler.port[n] credit and slot state    core_clk  1      256    -          -      -        -      keep, not an enable
link_reset_sync and link synchronizers     link_clk  1      210    -          -      -        -      keep, synchronizer stage
walker.grant_entry, first slice            core_clk  8      203    1.00       0.000  0.000    0.274  gate
port_link_reset, flush_request and others  core_clk  1      200    -          -      -        -      keep, not an enable
walker.capture_pending (walker.sge_data)   core_clk  1      128    1.00       0.001  0.002    0.173  gate
plan_frame_valid (frame)                   core_clk  1      119    1.00       0.015  0.030    0.158  gate
prefetch.tags_used, slots_used and others  core_clk  1      105    -          -      -        -      keep, not an enable
window_sge_write_data[127:32]              core_clk  1      96     1.00       0.002  0.004    0.129  keep, launches a clock-domain crossing
plan_read_address, plan_read_length        core_clk  1      85     1.00       0.015  0.030    0.113  gate
intake.skid                                core_clk  1      83     -          -      -        -      keep, no multiplexer after synthesis
frames_taken, port[n].builder.read_view    core_clk  1      80     -          -      -        -      keep, not an enable
descriptor_ready (contexts.address_*)      core_clk  1      75     1.00       0.001  0.001    0.101  gate
axi_arvalid (axi_arid, araddr, arlen)      core_clk  1      73     1.00       0.985  0.030    0.001  keep, nearly always enabled
grant_valid (contexts.write_back_*)        core_clk  1      72     1.00       0.001  0.001    0.097  gate
port[n].link.hold_data and others          link_clk  8      70     -          -      -        -      keep, not an enable
plan_frame                                 core_clk  1      68     1.00       0.015  0.030    0.090  gate
open_destination, one port                 core_clk  8      64     -          -      -        -      keep, not an enable
port[n].builder.entry_offset               core_clk  8      64     -          -      -        -      keep, not an enable
port_open_addr, one port                   link_clk  8      64     -          -      -        -      keep, not an enable
port_tx_data[63:0]                         link_clk  1      64     0.98       0.904  0.000    0.002  keep, nearly always enabled
port_tx_data, ports 1 to 7                 link_clk  7      64     0.00       -      -        -      keep, enable not found
registers.core_response[191:128]           core_clk  1      64     0.08       0.002  0.004    0.086  keep, launches a clock-domain crossing
walker.grant_entry, second slice           core_clk  8      64     0.34-1.00  0.000  0.000    0.086  gate
walker.work[141:78]                        core_clk  1      64     0.91       0.031  0.063    0.084  gate
walker.grant_head, grant_count and others  core_clk  1      63     -          -      -        -      keep, not an enable
port[n].builder.entry_tag and others       core_clk  16     56     -          -      -        -      keep, not an enable
prefetch.staged_valid (length_pending)     core_clk  1      48     1.00       0.002  0.004    0.065  gate
scheduler.port[n].entry_context and tag    core_clk  8      48     1.00       0.000  0.000    0.065  gate
issue_valid[n] (port[n].builder.slot)      core_clk  8      42     1.00       0.001  0.003    0.057  keep, launches a clock-domain crossing
=========================================  ========  =====  =====  =========  =====  =======  =====  ======================================

The gate's cost is about 0.002 mW for each core clock group, so the decision
depends on the flop count and the load fraction. The full list of groups,
with every register range, is written to ``enable_baseline.json`` in the
build folder.

What was not done
-----------------

A simulation of the Yosys-flattened RTL with the bench was tried first, with
counters on every enable net. It compiled in 26 minutes, and then
``+test=workload`` failed with 457 data errors on the transmit streams (word
3 of every frame from frame 5 onward), while the RTL passes the same test.
The cause was not found, so that path was dropped and the activity comes
from the sign-off run alone.

The estimate has these limits:

* It counts only the flop clock pins. The leaf buffers of the clock tree
  behind a gate would also stop, so the saving is a lower bound.
* The whole D gate counts as removed multiplexer area, although part of a
  merged AO32 can also carry the data function, so the area figure is an
  upper bound.
* One ICGx1 is assumed for each group. The widest groups (align.act,
  walker.returning) need one gate for each clock tree cluster. At about 32
  flops a gate this costs some 0.1 mW and 17 um2 for align.act, which does
  not change any decision.
* The timing of each enable into its gate's latch was not checked.
* 1,312 registers have an enable only in the synthesized netlist, where
  synthesis found a feedback that ``opt_dff`` did not
  (registers.done_queue.entries, scheduler credit state and others). Their
  groups are listed as "not an enable", although they carry 154 um2 of
  multiplexers.
* Where the hold term was not found (the "found" column), the activity
  rests on the remaining registers. Seven port_tx_data words had none.
