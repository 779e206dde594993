Off-and-on simulation
=====================

The block netlist is simulated in Icarus with the slice netlist in all four
slice instances, the kit's cell models and the project's SRAM models. The
slices are powered off and on through the POWER register while packets
flow, and every block output and every top flop is watched for unknown
values. Each verdict is compared with the reference model. You run it on the
final netlists that sign-off writes, or on netlists written from the placed
databases::

   make off-on
   make off-on-placed TOP_VARIANT=timing6

The script also takes the paths directly (``--netlist``, ``--slice-netlist``,
``--odb``, ``--slice-odb``, or the variables ``OFF_ON_NETLIST`` and
``OFF_ON_SLICE_NETLIST``). It exits with code 1 on an unknown value, a
verdict that differs from the model, a time-out, or when it cannot run.
Its outputs go to ``build/netsim_offon/``.

Slice power
-----------

While the slices are off, every slice flop output and every slice output
port is driven unknown, every word of the four slice SRAMs is set unknown,
and their read registers are forced unknown. The slices count as off from
the fall of ``pwr_slice_en`` until ``pwr_slice_good`` rises with the enable
high. Note that a short off keeps the rail charged, but the slices still
count as off, so only the isolation clamps stop their outputs. When the rail
is good again, the forces are released and the stored state of every slice
flop is left unknown (the kit model's notifier is toggled), so the slice
reset and the SRAM clear must make the slices known again.

A failing rail is taken to hold the slice state for 5 ns after
``pwr_slice_good`` falls, which covers the synchronizer and the clamp step.
The interface document gives no such figure, so this is an assumption on
the regulator.

Top power-up
------------

The always-on rail is taken as powered from the start. A top flop without
reset (synthesis names it ``$_DFF_P_`` or ``$_DFFE_PP_``) that is still
unknown when the resets are released takes a random value from the run's
seed and holds it until its next clock edge, after which the kit model runs
on. A real flop holds 0 or 1 there, while the kit model would keep the
unknown of time 0. Flops with a reset keep the kit model's unknown, so the
reset must still make them known. In the final top 3,097 of the 4,143
watched cells are flops without reset, and 2,417 of them are unknown at the
release.

Icarus cannot parse ``tb/acl_model.sv`` (the shallow copy ``new this`` and
calls of static class functions), so the script builds a small Verilator
program around the model (``scripts/off_on_model.sv``) and runs it on the
same stimulus. The testbench reads the verdicts it prints.

Sequence
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Power state
     - Traffic
     - Expected verdicts
   * - Reset, first on, first rule set, CONTROL.enable
     - Off to On
     - 48 packets of 0 to 8 SIDs
     - classified
   * - POWER written 0, rail good held high
     - Off
     - 12 packets
     - bypass
   * - POWER written 1 with the rail still good
     - Wait for rail low, 800 cycles from the off
     - 12 packets
     - bypass
   * - Rail discharges, on sequence
     - Wait for rail high, Reset, On
     - 16 packets spread over the sequence
     - bypass
   * - Second rule set after the SRAM clear, CONTROL.enable
     - On
     - 32 packets of 0 to 8 SIDs
     - classified
   * - Rail fails 40 cycles into the traffic
     - Drain, Off
     - 36 packets of 0 to 3 SIDs, one a beat
     - classified, then ``rail_fail``, then bypass

Each rule set has 28 entries: four prefixes (two of them nested), three
bytes in each field table, six combine entries, eight combination entries
and four actions, row 0 among them. The bypass verdicts carry action row 0
of the first set, which the top keeps through the off.

These checks run throughout:

* ``in_tready``, ``out_tvalid``, ``cfg_ack``, ``cfg_rdata``,
  ``pwr_slice_en``, ``tap_tdo`` and ``scan_out`` are known on every falling
  ``core_clk`` edge from the reset release, and ``out_tdata`` from the first
  verdict on, because the verdict register has no reset.
* Every top flop, latch and clock gate (11,445) reports when its output
  turns unknown, from the end of the first classified traffic. Before that
  point the reorder buffer's read register is still unknown from the start
  and passes into ``u_action`` while no verdict is valid.
* After each step, every word of the action table and the reorder buffer is
  known.

Results
-------

The netlists were written from the top's ``timing6/3_place.odb`` and the
slice's ``base/5_1_grt.odb`` by ``make off-on-placed TOP_VARIANT=timing6``.
The run takes 7 minutes, 36 s of it to compile. A second run with
``--seed 2`` passes as well, with 14 classified, 5 ``rail_fail`` and 17
bypass verdicts around the rail failure.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdicts
     - Unknown output samples
     - Top flops turned unknown
     - Unknown top SRAM words
   * - First rule set
     - 48 classified
     - 0
     - not watched
     - 0
   * - Off
     - 12 bypass
     - 0
     - 0
     - 0
   * - Wait for rail low
     - 12 bypass
     - 0
     - 0
     - 0
   * - On sequence
     - 16 bypass
     - 0
     - 0
     - 0
   * - Second rule set
     - 32 classified
     - 0
     - 0
     - 0
   * - Rail failure
     - 21 classified, 5 ``rail_fail``, 10 bypass
     - 0
     - 0
     - 0

The On request with the rail still good is acknowledged in 7 ``cfg_clk``
cycles. STATUS then reads Wait for rail low, and ``pwr_slice_en`` stays low
for as long as the rail stays good, as the interface document specifies
(Power control). The block does not hang meanwhile, because bypass verdicts
continue and the register port answers. ``pwr_slice_en`` rises 2.3 ns after
the rail falls::

   5994.13 ns: on request acknowledged after 7 cfg_clk cycles
   6698.13 ns: step bypass while waiting for rail low: 286 top flops unknown, 0 turned unknown, 0 top SRAM words unknown, 0 unknown output samples, 72 of 156 verdicts, 0 mismatches
   6701.30 ns: pwr_slice_en high 2.3 ns after the rail fell
   7182.13 ns: slices on and ready again, STATUS 0000007c
   12342.13 ns: around the rail failure 21 verdicts classified, 5 with rail_fail, 10 bypass
   PASS off-on: 156 verdicts match the model (55 bypass), no unknown at the outputs or in 11445 watched top flops

Clamps cut
----------

Two copies of the top netlist were made in the build folder, each with the
enable pin of one clamp tied high. The run stops at the first step with an
error, and both copies fail with exit code 1. The first copy leaves
``ready`` of ``u_slice2`` unclamped::

   sed '/gen_slice\[2\]\.u_clamp\/gen_bit\[82\]\.u_and /,/;/ s/\.B([^)]*)/.B(1'"'"'b1)/' \
     kantele_acl_place.v > kantele_acl_cut_ready.v

The slices are off after the reset, so the STATUS read that follows it
returns an unknown ready bit::

   114.24 ns: unknown output in_tready 0 out_tvalid 0 cfg_ack 1 pwr_slice_en 0 tap_tdo 0 out_tdata Xxxx... cfg_rdata 000001X0 scan_out 000000
   350.13 ns: ERROR reset: 246 samples with an unknown output
   FAIL off-on: 1 errors by step reset

The second copy leaves ``vrd_valid`` of ``u_slice0`` unclamped (the same
edit on ``gen_bit[0]`` of ``gen_slice[0]``). The unknown enters the merge
while the slices are off after the reset, and the first classified traffic
stalls::

   5640.00 ns: unknown output in_tready x out_tvalid x cfg_ack 0 pwr_slice_en 1 tap_tdo 0 out_tdata Xxxx...
   7560.48 ns: ERROR in_tready low for 2000 cycles in phase 1
   11400.48 ns: ERROR phase 1: 0 of 48 verdicts after 4000 cycles
   FAIL off-on: 3 errors by step classified under the first rule set

An earlier version of the testbench, which ran every step, also showed the
first copy failing in the off that follows normal operation::

   5773.94 ns: slices off, every slice flop, SRAM word and output unknown
   5774.90 ns: top cell off_on_sim_top.dut.gen_slice[2].u_link/slice_ready$_SDFF_PN0_ output QN turned unknown

Final netlists
--------------

On the final netlists of the first routed top on the signed-off slice
(``6_final.v`` of both levels, the same files as sign-off's
``layout/final.v``), the run stopped in the step bypass while off, before
the top power-up values existed::

   6079.20 ns: watching 4143 top flops, latches and clock gates, 431 of them unknown since reset
   6227.06 ns: top cell off_on_sim_top.dut.u_merge/queue_head_tag[4]$_DFF_P_ output QN turned unknown
   6280.80 ns: step bypass while off: 286 top flops unknown, 54 turned unknown, 0 top SRAM words unknown, 0 unknown output samples, 60 of 156 verdicts, 0 mismatches
   FAIL off-on: 1 errors by step bypass while off

A dump of the top's nets from 6075 to 6290 ns (``--dump 6075:6290``) shows 54 changes to unknown
in nine flops, six each: ``u_merge/queue_head_tag[0]`` to ``[5]`` and
``u_merge/bypass_at_head``, ``bypass_at_next`` and ``bypass_at_after``. No
other top flop changed to unknown. Traced back through the netlist, the D
pin of ``queue_head_tag[4]`` at the 6227.04 ns edge is unknown through the
read multiplexer (``u_merge/_2358_``, ``_2331_``, ``_2311_``) from
``u_merge/queue[134]``, ``[100]``, ``[66]`` and ``[32]``, bit 15 of bypass
queue slots 7, 5, 3 and 1. Those flops had been unknown since time 0::

   \u_merge/_0027_ = x at 6227.060 ns: SDFHx1_ASAP7_75t_L \u_merge/queue_head_tag[4]$_DFF_P_.QN, clock edge 6227.040 ns, inputs before it {'CLK': '0', 'D': 'x', 'SE': '0', 'SI': '1'}
     \u_merge/_0007_ = x at 6227.039 ns: BUFx6f_ASAP7_75t_L \u_merge/_2359_.Y inputs {'A': 'x'}
       \u_merge/_0618_ = x at 6227.039 ns: AO221x1_ASAP7_75t_L \u_merge/_2358_.Y inputs {'A1': '1', 'A2': 'x', 'B1': '0', 'B2': '0', 'C': '0'}
       ...
                 \u_merge/_0032_ = x at 6227.039 ns: SDFHx1_ASAP7_75t_L \u_merge/queue[134]$_DFF_P_.QN, unknown throughout the window up to here

The bypass queue's slots have no reset, and its head register is loaded
from the slot at the read pointer in every cycle. The first run of bypass
verdicts after the reset writes slot 0, the pop moves the read pointer to
slot 1, which has never been written, and the head register loads its
unknown while the queue is empty. The same repeats at each of the next
pops onto an unwritten slot. The dump reads, after each edge:

.. list-table::
   :header-rows: 1

   * - Time
     - Read pointer
     - Write pointer
     - Count
     - ``bypass_ready``
     - ``queue_head_tag[4]``
   * - 6226.18 ns
     - 0
     - 1
     - 1
     - 1
     - 1
   * - 6227.14 ns
     - 1
     - 1
     - 0
     - 0
     - x

The unknown therefore starts at power-up in the always-on top. It does not
come from a slice output or a clamp. The head tag and the three compare
flags count only while ``bypass_ready`` is high (``merge_grant`` takes
each flag with its ready bit, and the tag passes only with grant 4), and
then the head slot has been written. In silicon the slot holds 0 or 1, as a
slot that has wrapped holds an old entry, so the design has no fault here.
The check counted the power-up unknown as one arriving from the slices.
When the watch began, 431 flops were still unknown from time 0, the 286 of
the ingress skid buffer and 145 of the merge (the eight bypass queue slots
of 17 bits and the nine head flops). With the top power-up values, no top
flop is unknown when the watch begins, and every step passes:

.. list-table::
   :header-rows: 1

   * - Step
     - Before, seed 1
     - After, seed 1
     - After, seed 2
   * - Flops unknown when the watch begins
     - 431
     - 0
     - 0
   * - First rule set
     - 48 classified
     - 48 classified
     - 48 classified
   * - Off
     - 12 bypass, 54 turned unknown, stop
     - 12 bypass, 0 turned unknown
     - 12 bypass, 0 turned unknown
   * - Wait for rail low
     - not run
     - 12 bypass, 0 turned unknown
     - 12 bypass, 0 turned unknown
   * - On sequence
     - not run
     - 16 bypass, 0 turned unknown
     - 16 bypass, 0 turned unknown
   * - Second rule set
     - not run
     - 32 classified, 0 turned unknown
     - 32 classified, 0 turned unknown
   * - Rail failure
     - not run
     - 21 classified, 5 ``rail_fail``, 10 bypass
     - 12 classified, 7 ``rail_fail``, 17 bypass
   * - Unknown output samples, mismatches
     - 0 and 0
     - 0 and 0
     - 0 and 0

::

   PASS off-on: 156 verdicts match the model (55 bypass), no unknown at the outputs or in 4143 watched top flops
   PASS off-on: 156 verdicts match the model (64 bypass), no unknown at the outputs or in 4143 watched top flops

A run takes 10 to 15 minutes, 6 to 8 of them to compile.

With the clamp of ``vrd_valid`` of ``u_slice0`` cut in a copy of the final
top (its enable tied high as above), the run with the top power-up values
still fails. The unknown reaches ``out_tvalid`` and ``in_tready`` in the
first classified traffic, and the traffic stalls::

   5961.60 ns: unknown output in_tready 1 out_tvalid x cfg_ack 0 pwr_slice_en 1 tap_tdo 0 out_tdata Xxxx...
   7885.92 ns: ERROR in_tready low for 2000 cycles in phase 1
   11725.92 ns: ERROR phase 1: 0 of 48 verdicts after 4000 cycles
   11725.92 ns: ERROR classified under the first rule set: 6005 samples with an unknown output
   FAIL off-on: 3 errors by step classified under the first rule set

Not covered
-----------

* Cells have no delay apart from 20 ps on each flop output, so the run
  checks function and not timing.
* A top flop without reset whose unknown value the design uses shows as a
  wrong verdict only for some power-up values, not as an unknown. Two seeds
  were run.
* Only the clamp of ``vrd_valid`` of ``u_slice0`` was cut on the final
  netlist.
