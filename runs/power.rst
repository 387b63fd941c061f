Power estimate of release 2.0's layout
======================================

The flow estimates the block's power at a stage from the stage's own netlist, simulated over
the workload's window, and the stage's database at the typical corner (1.20 V, 25 C). This
record describes the estimate, gives it for release 2.0's layout at placement and after
routing, and compares it with sign-off's per-instance power table of the same layout.

The estimate
------------

``make flow-power POWER_STAGE=placed`` (or ``final``) runs three steps into
``build/flow/RUN/``. ``scripts/power_activity.py`` first runs the held testbench's workload
(``+test=workload +period_ns=6.667``) on the RTL and takes the window from its
``FIGURE workload_start_ns`` and ``workload_end_ns`` lines, the names that sign-off's
``[power]`` section gives. It then runs the stage's netlist with the kit's cell and memory
models from the project's root, and a second top module (``scripts/power_window_end.sv``)
ends the run at the window's end. The simulator writes the activity of ``snowcap_ctr_tb.dut``
from the window's start. The step fails on ``BENCH FAIL``, an error exit, a run that stops
before the window's end, or no activity.

``flow/power.tcl`` reads the stage's database, the typical Liberty of the cells and the
memories, the functional SDC and the parasitics: the placement estimate at placement, the
stage's SPEF after routing. A built tree is timed as propagated. The simulator's activity
names nets only, so each cell pin is given its net's activity in a file of pins that
``read_saif`` reads. The step fails when fewer than 95% of the pins are annotated, or when a
file is missing or holds another scope. It writes each instance's internal, switching, leakage
and total power (``power_STAGE.instances.json``) and the cells' connectivity.

``scripts/power_table.py`` writes ``power_STAGE.txt`` and ``power_STAGE.csv``. The classes
are the following.

==================  ==================================================================
Class               Cells
==================  ==================================================================
flops gated         flops whose clock passes a clock gate
flops ungated       flops clocked from the clock port through repeaters only
clock tree          buffers and inverters on a clock net, with the nets they drive
clock gates         integrated clock gates, with their output nets
logic               every other cell with inputs and outputs
memories            the seven SRAM macros
other               ties, antenna diodes, fill and decap (leakage only)
==================  ==================================================================

A unit is the first instance of a register's RTL path (``u_acquisition.g_stage[0].held[54]``
belongs to ``u_acquisition``), and the top level's own registers form the unit ``top``.
Flops, gates and memories count to the unit that their name gives. Each logic cell counts to
the units of the registers, memories, gates and output ports that its outputs reach through
logic, split evenly among the units reached. The reset and scan-enable buffer trees therefore
spread over every unit. The clock tree's repeaters are a class without a unit.

The clock duty of a flop is the share of its clock's cycles in which its clock pin rises, from
the toggles of the pin's net against those of the clock port. Flops that are ungated and
clocked in at least 99% of the cycles are always clocked, and of these, the ones whose output
changes in fewer than one cycle in ten are listed by bus.

Runs
----

Release 2.0's layout was rebuilt as run r20, whose placed and routed files were read where
they lie. Sign-off's power run on r20 (r20power) wrote a per-instance table and
``power_mw`` 98.4165, the 98.42 mW of release 2.0's run rel7.

========  ==========================================================  ==========  =========
Run       Command                                                     Pins        Seconds
                                                                      annotated
========  ==========================================================  ==========  =========
pw1       ``make flow-power FLOW_RUN=r20 POWER_INPUTS=R20``           219,381     32
          (placement)                                                 (100%)
pw2       the same with ``POWER_STAGE=final`` (after routing)         231,750     41
                                                                      (100%)
pw3       pw2 with ``FLOW_RUN=r20spef`` and ``POWER_SPEF`` set to     231,750     51
          r20power's typical SPEF                                     (100%)
pw4       pw2 with ``FLOW_RUN=badmix`` and                            83.74%,     31
          ``POWER_NETLIST=R20/placed.v``                              failed
pw5       ``make flow-power FLOW_RUN=missing``                        failed      1
pw6       ``make flow-power FLOW_RUN=broken POWER_INPUTS=BROKEN``     failed      13
========  ==========================================================  ==========  =========

Runs pw3 to pw6 were made at 04ad5d1, and pw1 and pw2 again at 54ba789 with the same figures.
``R20`` stands for run r20's folder and ``R20POWER`` for sign-off's folder of r20power.
``BROKEN`` holds a copy of r20's placed netlist with the output buffer of ``out_data[0]`` left
unconnected. Every netlist run covered 48,253.0 to 98,256.3 ns, the window of the bench's RTL
run, in about 20 s.
Sign-off's table was classified by the same rules with ``python3 scripts/power_table.py
--cells build/flow/r20/power_final.cells.tsv --power R20POWER/power/instances.tsv --activity
build/flow/r20/power_final.saif --table build/flow/r20/power_signoff.txt``.

Release 2.0 by class
--------------------

Power in mW at the typical corner over the workload's window.

===============  =========  =========  =========  ============  ===========  ==========
Class            Placed     Routed     Routed,    Sign-off      Sign-off     Routed
                 (pw1)      (pw2)      sign-off   table         internal     internal
                                       SPEF       (r20power)    (r20power)   (pw2)
                                       (pw3)
===============  =========  =========  =========  ============  ===========  ==========
flops gated      19.80      19.73      19.72      29.87         27.52        17.36
flops ungated    19.44      19.46      19.44      27.20         24.31        16.54
clock tree       0          16.95      16.66      16.66         5.25         5.25
clock gates      1.71       0.39       0.39       0.46          0.41         0.35
logic            22.72      23.11      22.86      22.98         6.79         6.70
memories         1.22       1.22       1.22       1.22          1.22         1.22
other            0.00       0.02       0.02       0.02          0.00         0.00
total            64.89      80.89      80.32      98.42         65.50        47.42
===============  =========  =========  =========  ============  ===========  ==========

Sign-off's own groups agree with its table so classified: sequential 57.07 mW (both flop
classes), clock 17.12 mW (tree and gates), combinational 23.00 mW and macros 1.22 mW.

Comparison with sign-off
------------------------

The estimate after routing is 17.5 mW below sign-off, and 17.9 mW of that is the flops'
internal power (33.90 against 51.83 mW). The rest of the two tables agree within 0.3 mW a
class.

Activity does not cause the difference. Of the 231,750 pins, 231,607 carry the same toggle
density in both (within 1%). The 143 others lie on 48 nets, many of them in the register
file's logic, and on every one sign-off counts more toggles (up to 98.8 against 13.7 million
a second). The logic's
switching power, which follows the toggles directly, differs by 0.02 mW with the same
parasitics (pw3).

Parasitics cause 0.57 mW. With sign-off's SPEF (pw3) the clock tree draws 16.66 mW, equal to
sign-off, and the switching power 32.86 mW against sign-off's 32.87 mW. The flow's own
extraction (pw2) gives the tree 0.29 mW and the logic 0.25 mW more.

The flops' internal power is read differently from the same Liberty. Each pin of
``sg13g2_sdfrbpq_1`` has internal power groups for several states and one group without a
condition. At the clock pin the groups of the functional states and the group without a
condition each give about 10.7 fJ an edge at 50 ps of slew, so that a flop with still data,
clocked in every cycle, draws 2 x 10.7 fJ x 150 MHz = 3.2 uW. The estimate gives 3.23 uW for
``u_preamble_mem0.read_data[40]``, whose output changed 11 times in the window, and
sign-off's table 5.07 uW. Sign-off computes power with OpenROAD. An OpenROAD session by hand,
on sign-off's database of r20 with the routed SPEF and the pins' activity of pw2, gave 6.42 uW,
with this flop's clock pin at the clock's activity and its D and Q without activity, since it
did not match their names. These figures fit
a reading in which the group without a condition is counted in every state, on top of the
state groups weighted by the duty of their pins, whereas the estimate takes it only for the
states that no group names. The data pin has the same pattern, so flops whose data toggles
often differ most.

===============================  =====  ============  ============  =====
Flops                            Count  Estimate      Sign-off      Ratio
                                        (uW a flop)   (uW a flop)
===============================  =====  ============  ============  =====
register file entries, gated     3,210  1.31          2.44          1.86
input history, gated             1,920  0.99          1.48          1.49
acquisition stages, gated          822  3.76          5.28          1.41
preamble memory 0 read register     48  3.59          5.31          1.48
register port ``access_wdata``      32  3.35          6.34          1.89
symbol queue entries               128  3.61          5.54          1.53
===============================  =====  ============  ============  =====

A change to the flops, gating above all, therefore counts about 1.4 to 1.9 times as much in
sign-off's figure as in the estimate, and a change to the tree, gates, logic or memories about
the same. At release 2.0 the estimate's 80.89 mW stands for sign-off's 98.42 mW, and the goal
of 88.9 mW must be judged in sign-off's figure.

At placement the clocks are ideal and there is no tree. Each gate then drives its flops
directly and carries their clock pins' load (1.71 mW against 0.39 mW after routing), and the
tree's 16.95 mW is missing. Flops and logic are within 0.4 mW of the routed estimate, so
placement judges changes to the flops and logic, and the gates and the tree are judged after
routing.

Release 2.0 by unit
-------------------

Power in mW after routing (pw2), with sign-off's table by the same rules. The units of the
top level's memory wrappers and reset synchronizers have rows of their own.

======================  ======  ========  =====  =====  ========  =========  =========
Unit                    Flops   Flops     Gates  Logic  Memories  Total      Sign-off
                        gated   ungated                           (pw2)      (r20power)
======================  ======  ========  =====  =====  ========  =========  =========
``u_input``             2.73    1.29      0.04   0.74             4.80       6.53
``u_timing_loop``       2.38    2.68      0.05   1.48             6.59       8.56
``u_farrow``            0.56    2.19      0.01   5.50             8.27       9.11
``u_derotator``                 1.70             2.75             4.45       4.99
``u_converter``                 3.16             4.79             7.95       9.05
``u_carrier_loop``      1.89    1.94      0.05   0.49             4.36       5.86
``u_acquisition``       3.09    2.29      0.05   1.04             6.47       8.58
``u_regfile``           7.30              0.11   4.76             12.17      16.91
``u_burst_control``     1.79    1.20      0.08   0.14             3.21       4.70
``u_symbol_queue``              1.27             0.42   0.96      2.65       3.29
``u_reg_port``                  0.69             0.18             0.87       1.36
``u_preamble_mem0``             0.17             0.18   0.08      0.44       0.52
``u_preamble_mem1``             0.17             0.21   0.08      0.46       0.55
``u_preamble_mem2``             0.18             0.32   0.03      0.52       0.61
``u_descriptor_mem``            0.21             0.05   0.06      0.32       0.46
``u_result_mem``                0.23             0.01   0.01      0.25       0.46
``u_core_reset_sync``           0.01             0.00             0.01       0.02
``u_reg_reset_sync``            0.00             0.00             0.00       0.01
``top``                         0.08             0.04             0.12       0.18
clock tree                                                        16.95      16.66
other                                                             0.02       0.02
total                                                             80.89      98.42
======================  ======  ========  =====  =====  ========  =========  =========

The Farrow interpolator's and the converter's logic, 5.50 and 4.79 mW, are the largest logic
shares, followed by the register file's read multiplexers (4.76 mW) and the derotator
(2.75 mW).

Registers of release 2.0
------------------------

The table is the same at placement and after routing. Duty is the mean over the unit's flops,
and the register port's flops on ``reg_clk`` are counted against that clock's cycles.

======================  =====  =====  =======  =====  ======  =====
Unit                    Gated  Duty   Ungated  Duty   Always  Quiet
======================  =====  =====  =======  =====  ======  =====
``u_input``             2,112  13.6%  211      100%   211     41
``u_timing_loop``       623    50.0%  410      100%   410     29
``u_farrow``            136    50.0%  269      100%   269     0
``u_derotator``         0             217      100%   217     0
``u_converter``         0             429      100%   429     54
``u_carrier_loop``      532    50.0%  270      100%   270     33
``u_acquisition``       822    50.0%  358      100%   358     38
``u_regfile``           3,855  12.5%  0                0      0
``u_burst_control``     628    50.0%  204      100%   204     72
``u_symbol_queue``      0             308      100%   308     234
``u_reg_port``          0             251      100%   251     243
``u_preamble_mem0``     0             48       100%   48      48
``u_preamble_mem1``     0             48       100%   48      48
``u_preamble_mem2``     0             48       100%   48      48
``u_descriptor_mem``    0             64       100%   64      64
``u_result_mem``        0             64       100%   64      64
``u_core_reset_sync``   0             3        100%   3       3
``u_reg_reset_sync``    0             3        100%   3       3
``top``                 0             20       100%   20      11
total                   8,708         3,225           3,225   1,033
======================  =====  =====  =======  =====  ======  =====

Of the 1,033 quiet registers, 953 are clocked by ``clk`` and 80 by ``reg_clk``. They are the
following, each path within its unit.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Clock
     - Registers
   * - ``u_input``
     - clk
     - ``aligned``, ``almost_full_held``, ``capture_carrier[3:2]``, ``frame_pending``,
       ``frame_valid``, ``in_ready``, ``next_position[4]``, ``round[11:0]``,
       ``sample_frame``, ``sample_mismatch``, ``sample_round_start``,
       ``sample_slot_carrier[3]``, ``sample_valid``, ``slot_frame_valid``,
       ``slot_round[11:0]``, ``tag_mismatch``, ``token_select[9:8]``
   * - ``u_timing_loop``
     - clk
     - ``base_next[2:0]``, ``clamp``, ``error_size[15:12]``, ``lock_next[15:11]``,
       ``result[82:78,18:16]``, ``wr0_data[82:78,18:16]``
   * - ``u_converter``
     - clk
     - ``coarse_shift[3]``, ``coarse_x[13,2:0]``, ``coarse_y[2:0]``, ``coarse_z[8]``,
       ``final_coarse_angle[18]``, ``final_magnitude[13:12]``, ``fine_cosine[15:14]``,
       ``fine_shift[3]``, ``fine_tangent[7]``, ``fine_x[15]``, ``fine_y[2:0]``,
       ``fine_z[8]``, ``fold_x[13:11]``, ``fold_y[13:10]``, ``magnitude[12:11]``,
       ``newton_shift[3]``, ``newton_tangent[7]``, ``norm_shift[3]``, ``norm_x[13,2:0]``,
       ``norm_y[2:0]``, ``rotated_shift[3]``, ``rotated_tangent[7]``, ``rotated_y[2:0]``,
       ``tangent[7]``, ``tangent_shift[3]``, ``tangent_x[13,2:0]``, ``tangent_y[2:0]``
   * - ``u_carrier_loop``
     - clk
     - ``carrier_early[1][3:2]``, ``filter_ack[3:1]``, ``filter_clock[15:10]``,
       ``g_padded.pad[0][11:10]``, ``proportional[4:0]``, ``push_data[27:26,11:10]``,
       ``wr1_carrier[3:2]``, ``wr1_data[67:65,63:58]``
   * - ``u_acquisition``
     - clk
     - ``prepared[203:202,200:186,131:127,125:123,100:98,75:74]``, ``seed_freq[2:0]``,
       ``seed_phase[1:0]``, ``seq[3:1]``
   * - ``u_burst_control``
     - clk
     - ``fetch_in_flight[2:1]``, ``fetch_row[1][3:2]``, ``fetch_row[2][3:2]``,
       ``rd2_carrier[3:2]``, ``read_address[3:2]``, ``read_request``,
       ``result_address[7:6,3:1]``, ``result_enable``,
       ``result_write_data[63:62,60:59,56:52,28:23,12:8]``, ``round[11:0]``,
       ``round_frame_valid``, ``start_now``, ``wr2_count[11:7]``, ``wr2_desc[3:2]``,
       ``wr2_hist``, ``wr2_index[11:7]``, ``wr2_start[11:6]``, ``wr2_state[1]``,
       ``write_pending``
   * - ``u_symbol_queue``
     - clk
     - ``buffer[0][31:0]`` to ``buffer[3][31:0]``, ``buffer_count[2:1]``, ``level[9:3]``,
       ``out_data[31:30,27:26,11:10]``, ``read_word[8:2]``,
       ``staged_data[31:30,27:26,11:10]``, ``stored_words[9:1]``,
       ``u_queue_mem0.read_data[31:30,28:0]``, ``u_queue_mem1.read_data[31:30,28:0]``,
       ``write_word[8:2]``
   * - ``u_reg_port``
     - clk
     - ``access_address[11:0]``, ``access_wdata[31:0]``, ``access_write``, ``core_ack``,
       ``core_idle``, ``core_read_data[31:0]``, ``core_state[2:0]``,
       ``descriptor_low[31:0]``, ``seed_freq[23:0]``, ``seed_phase[23:0]``,
       ``u_request_sync.meta``, ``u_request_sync.q``, ``wait_count[1:0]``
   * - ``u_reg_port``
     - reg_clk
     - ``held_address[11:0]``, ``held_wdata[31:0]``, ``held_write``, ``reg_rdata[31:0]``
   * - ``u_preamble_mem0`` to ``u_preamble_mem2``
     - clk
     - ``read_data[47:0]`` each
   * - ``u_descriptor_mem``, ``u_result_mem``
     - clk
     - ``read_data[63:0]`` each
   * - ``u_core_reset_sync``
     - clk
     - ``held``, ``meta``, ``sampled``
   * - ``u_reg_reset_sync``
     - reg_clk
     - ``held``, ``meta``, ``sampled``
   * - ``top``
     - clk
     - ``port2_busy[8]``, ``read_select[0][2:0]``, ``read_select[1][2:0]``,
       ``rf_granted_carrier[3:0]``

The register port's registers on ``clk`` (166 flops), the read registers of the top level's
five memory wrappers (272) and the symbol queue's (234, its two memory wrappers' read
registers among them) make up 672 of the 953 on ``clk``.

Failures seen
-------------

Run pw4 read the placed netlist's activity on the routed database, as a stage mixed up by
hand would. The routed database's nets that the placed netlist lacks have no activity, and
the step stopped with make's exit 2::

    power annotated 194074 of 231750 pins (83.74%) from build/flow/badmix/power_final.saif
    FAIL power activity annotates 83.74% of the pins, less than 95%

Run pw5, without inputs, stopped at the first step with
``FAIL power_activity no netlist build/flow/missing/placed.v`` and built no stage.
``flow/power.tcl``, given by hand an activity file that does not exist, stopped with
``FAIL power no file``.

The table stops on instances that the connectivity and the power file do not share, as
when the placed connectivity of pw1 was read with the power file of pw2 by hand::

    FAIL power_table 129955 instances are in build/flow/r20/power_final.instances.json but not in build/flow/r20/power_placed.cells.tsv, such as ['clkbuf_16_6_0_clk', 'clkbuf_leaf_36_clk', 'clkbuf_leaf_12_clk']

Run pw6 stopped at the first step when the bench failed at 50,853.5 ns, within the window::

    ERROR 50853.5 ns: output word 0 of segment 0 is 0a8921fZ, expected 0a8921fc
    ...
    BENCH FAIL
    FAIL power_activity the bench failed, see .../flow/broken/power_placed_netlist.log

Not checked
-----------

- Which reading of the conditional internal power is right for the kit's flops was not
  checked against a circuit simulation of the cell. Sign-off's figure is the one that counts.
- The netlist run is without delays, so glitches are not counted, as in sign-off.
  1,523 of the 63,125 nets of the routed run hold X for part of the window (the result
  memory's read register for all of it), and how such time counts was not checked.
- The 143 pins whose toggle counts differ from sign-off's were not traced further.
- The bench's own checks after the window's end do not run in the netlist run, so the
  netlist run checks the workload only up to the window's end.
- The estimate was not run at the tree or global-route stages, and on no layout other than
  r20.
