.. ===========================================================================
.. verification.rst : mutants, coverage and bench steps of the top
.. ===========================================================================

=============================================
Run record: mutants and coverage, both levels
=============================================

1 Runs
======

The slice RTL had just changed, with the bin engine's bank enables registered
per bank and selecting each bank's write multiplexers. The mutant and coverage
checks were run on it at both levels, from the project's root, with three
cores each:

::

   signoff run signoff/zrop_slice.toml --only mutants  -j 3 --out build/signoff/verif_slice_mutants
   signoff run signoff/zrop_top.toml   --only mutants  -j 3 --out build/signoff/verif_top_mutants
   signoff run signoff/zrop_slice.toml --only coverage -j 3 --out build/signoff/verif_slice_coverage
   signoff run signoff/zrop_top.toml   --only coverage -j 3 --out build/signoff/verif_top_coverage
   signoff run signoff/zrop_top.toml   --only bench    -j 3 --out build/signoff/verif_top_bench
   signoff run signoff/zrop_slice.toml --only bench    -j 3 --out build/signoff/verif_slice_bench

The following table gives the results before and after the bench step of
section 2. "Before" is the committed bench, "after" the bench with the step.

=======================  ========================  ========================
Check                    Before                    After
=======================  ========================  ========================
slice mutants, all       30 of 30                  30 of 30
slice mutants, control   20 of 20 (1 set aside)    20 of 20 (1 set aside)
top mutants, all         29 of 30 (2 proved)       29 of 30 (2 proved)
top mutants, control     18 of 20                  18 of 20
slice lines              203 of 203                203 of 203
slice branches           80 of 80                  80 of 80
top lines                650 of 654                654 of 654
top branches             286 of 289                289 of 289
bench, top               11 runs pass              15 of 15 items
bench, slice             11 runs pass              14 of 14 items
=======================  ========================  ========================

The "before" bench figures are the mutant checks' own runs with no mutant on,
which must all pass. The slice mutant set aside by rule is u_bank3.bin_enable
stuck at 1 in the bank's SRAM enable, which changes only idle reads. The two top mutants proved
equivalent are the store-data gate enable of u_slice1 stuck at 1 (10) and the
reset term of a store-data station's enable (18, zrop_top_station.sv line 35),
which an earlier draw left as a survivor.

2 New bench step
================

The top coverage run showed that no run cut a request while the core side of
the crossing held it in its access state. Lines 66 and 67 of
zrop_top_crossing.sv (req seen low during the access) and the two branches of
zrop_top_plane_buffer.sv that drop a plane read waiting for its slot were never
reached::

   rtl/zrop_top_crossing.sv:66      zrop_top_crossing      elsif  if (!req_seen) begin
   rtl/zrop_top_plane_buffer.sv:81  zrop_top_plane_buffer  else   if (plane_request)
   rtl/zrop_top_plane_buffer.sv:88  zrop_top_plane_buffer  else   if (plane_request)

In the existing fabric reset pulses req stays high for at least three hclk
cycles, so the core has always answered before it sees req fall. The run
``+test=fabric_reset`` now ends with one more step, "address phases met by
hresetn" (task fabric_reset_meets_address). hresetn falls 0.4 ns before the
edge that samples an address phase and stays low across one or two edges. The
first synchronizer stage still lets the front end capture the transfer, so
req is high for one hclk cycle. Eight attempts, at both phases of hclk against
clk, each cut a plane read, a plane write to the entry in use and a register
write. The transfer after each cut is a plane read, or a register read after
every second cut plane read. The step checks that:

* the transfer after the reset gets OKAY in the first cycle allowed after
  hresetn rises (interface 2.2),
* a read after a cut plane read returns the stored value,
* a cut plane write or register write is performed in full or not at all,
  and the word or CLEAR_VALUE keeps what was read back.

A bench build that traces the crossing and plane buffer states showed what
the 24 cuts reached. The following table gives the result.

==============  ==============================================  =====
Access          Outcome                                         Cuts
==============  ==============================================  =====
plane read      dropped while waiting for its slot (READ_WAIT)  4
plane read      dropped in its read slot (READ_SLOT)            4
plane write     dropped while held by a setup read (HELD)       5
plane write     performed once the block stream had drained     3
register write  performed, req still seen high                  8
==============  ==============================================  =====

The three checks were seen to fail on a bad input. A build of a bench copy
that drives each written word with bit 0 inverted, expects the read with bit 0
inverted and runs the stream on primitive 3 gave 24 errors, eight from each
check. The fabric_reset run grew from 11,583 to 12,608 cycles, and the eleven
runs together still simulate in about 4 s (rtl_simulation_s 3.9 in the top's
bench run).

3 Surviving top mutants
=======================

3.1 Runs
--------

Both draws of the top's mutants were run again once the bench step of
section 4.2 had been added, on the RTL of commit abc0f4a, from the project's
root. The two draws ran side by side with two cores each, the first bench run
and the design check with two cores, and the other checks with three:

::

   signoff run signoff/zrop_top.toml --only bench    -j 2 --out build/signoff/verif3_top_bench_before
   signoff run signoff/zrop_top.toml --only bench    -j 3 --out build/signoff/verif3_top_bench
   signoff run signoff/zrop_top.toml --only design   -j 2 --out build/signoff/verif3_top_design
   signoff run signoff/zrop_top.toml --only mutants  -j 2 --out build/signoff/verif3_top_mutants
   signoff run signoff/zrop_top.toml --only mutants  -j 2 --seed 1 --out build/signoff/verif3_top_mutants_seed1
   signoff run signoff/zrop_top.toml --only coverage -j 3 --out build/signoff/verif3_top_coverage
   signoff run signoff/zrop_top.toml --only mutants  -j 3 --out build/signoff/verif3_top_mutants_rerun

The first bench run is the committed bench, the others include the new step.
The following table compares the results with the earlier runs, which used
the slice RTL before commit bec7867 (verif\_ and verif2\_).

=======================  ===========================  ===========================
Check                    Before                       After (verif3\_)
=======================  ===========================  ===========================
top mutants, all         29 of 30, 2 proved (verif2)  28 of 30, 1 proved, and 29
                                                      of 30, 2 proved, in the
                                                      rerun (3.5)
top mutants, control     19 of 20 (verif2)            19 of 20 in both
seed 1, all              30 of 30 (verif)             30 of 30, 1 proved,
                                                      2 set aside
seed 1, control          18 of 20 (verif)             18 of 20
top lines                654 of 654 (verif)           652 of 652
top branches             289 of 289 (verif)           287 of 287
bench, top               15 of 15 items               15 of 15 items
design, top              14 of 14 items (verif2)      14 of 14 items
cycles of the bin run    30,333                       34,588
=======================  ===========================  ===========================

No survivor of either draw is caught by the new step, and none can be caught
by a test that stays within the interface. Sections 3.2, 3.4, 3.5, 4.2 and 4.3
give the reasons. The line and branch totals fell by two each with commit
bec7867.

The following table lists the survivors of the default draw. Mutant 18
survived only in the first of the two runs.

=====  ==========================================  ==================================
No.    Change                                      Seen at the ports
=====  ==========================================  ==================================
18     zrop_top_station.sv:35, reset term of       never (3.5)
       g_pair[0].u_store_data_station's enable
       stuck at 0
29     zrop_top_station_line.sv:16, reset of       only in bin samples of quads
       g_pair[0].u_reset_station lost              whose masks a core reset
                                                   discarded (3.2)
106    zrop_top_crossing.sv:67, req_seen stuck at  never at the specified clock
       1 in the condition of the access state's    periods (3.4)
       return to idle
=====  ==========================================  ==================================

Mutant 103 of the earlier draw (3.3) is caught since the check of section 5
was added.

3.2 Near-pair reset station
---------------------------

Without its reset the station loads the launch register in every cycle. The
launch register holds core_rst_n one edge late, so slices 0 and 1 enter reset
one edge later than slices 2 and 3, and leave it at the same edge as before.
During that edge the two slices can complete one more write-back or clear row.
Their outputs pass stations or the north output registers, which are already
in reset, so blend_valid, blend_mask, rast_ready and the bin streams are
unchanged. What can differ is whether a quad accepted before the reset writes
its samples.

The unchanged RTL already writes such samples. The slices enter reset two
edges after the top, by design, and an RTL copy traced in the core_reset run
showed every slice writing its SRAMs in two or three cycles after the top's
reset had taken effect, at the two resets that cut block traffic. The copy
with the mutant (build/verif3_exp/rtl_m29) wrote in one more cycle in u_slice0
and u_slice1 at those two resets (4 and 3 cycles against 3 and 2) and in as
many cycles as the unchanged RTL at the other 18. Each extra write is the
write-back of a quad whose mask the reset discarded. Both runs passed.

Interface 2.1 states that a core reset clears the quad pipeline, that the bin
depth store is not cleared, and that the slices' reset ends a few edges after
R1. It does not state when the slices enter reset or which writes of quads in
flight land. The reference model (core_reset, forget_location) treats those
samples as unknown. A test that kills this mutant would have to fix an
outcome that the specification leaves open, so the mutant stays.

3.3 Clear sequencer enable
--------------------------

With the term stuck at 1, bin_enable is loaded with 1 at the edge that writes
the last clear row, so every bank is enabled for one more cycle. In that cycle
clear_active and load_pending are 0, so bin_write is 0 and bin_row is
store_row, and each of the eight SRAMs performs one read. store_read is 0, so
store_data stays zero, and the compare stage captures SRAM data only in the
cycle after a quad's read. No quad is in the slice, because the top raises
cfg_clear only after every earlier block has returned its masks and every
slice is idle, and it holds rast_ready at 0 until the clear has ended
(interface 6 and 7.3). The next read of any SRAM replaces its output before it
is used. The mutant therefore changes only idle reads, which the check sets
aside by itself when its analysis finishes, as it does not at the top. The
bank's assertion (bin_enable equal to its combinational form) would flag the
extra cycle, but mutants are simulated without assertions. The plan now
forbids the idle read, and section 5 checks the enable count of every SRAM.

3.4 Crossing access state
-------------------------

With the condition stuck, the access state no longer returns to idle when req
falls. Only a fabric reset makes req fall in that state (section 2). The front
end otherwise lowers req only after it has seen ack or the core in reset, and
a core reset has put the crossing in its wait state by then. Because
access_valid is the access state and req_seen, nothing is accessed while req
is low. Three cases follow:

* At the cut itself, an acknowledge needs access_done in the first cycle with
  req_seen low. For a register access that needs req_seen high for a single
  clk cycle, and for a plane read for exactly four. req changes only at hclk
  edges, so it is seen high for 2 or 3 cycles (2.5 ns) or 5 cycles (5 ns),
  never 1 or 4 unless edges of the two clocks coincide. A plane write's done
  is gated by access_valid.
* If the next request is a register access, cross_address changes as req
  rises and access_done is 1 before req_seen rises. The state then enters the
  acknowledge state for one clk cycle with no access and returns to idle. That
  ack pulse ends within two clk edges (2 ns) of req rising, before the front
  end's next hclk edge (2.5 ns) samples it. The access then runs normally.
* If the next request is a plane access, it is served one clk edge earlier
  than through idle.

A trace of the crossing in the fabric_reset run confirmed this. The unchanged
RTL left the access state for idle 13 times. The copy with the mutant
(build/verif3_exp/rtl_m106) never did, and raised ack without an access 4
times, each for one clk cycle with req_seen low. Both runs passed in 12,608
cycles. An earlier build with the same mutant showed that the 24 transfers
after the cuts take the same wait states (6 to 8) as without it.

In the zero-delay RTL at the specified periods the mutant thus changes at
most the number of wait states, which interface 4.3 leaves open. Interface
2.3 specifies operation only at the periods of its clock table (clk 1.0 ns,
hclk 2.5 ns), and the ack pulse can be sampled only with a clk period above
1.25 ns. A test at such a period would run outside the specification, so
the mutant stays. For information, the fabric_reset run at clk periods of 1.3
and 1.5 ns passed on both copies, with 5 and 8 acks without an access in the
mutant's, so the bench does not separate them there either.

The condition is still needed in silicon. With a clk period above 1.25 ns, or
with cross_address settling late within its 1.0 ns datapath bound so that the
pulse starts one edge later, the front end can sample the ack and complete the
register read with stale data. Neither case can be simulated in the RTL bench
at the specified periods.

3.5 Store-data station reset term
---------------------------------

Mutant 18 was proved equivalent in verif2_top_mutants and in
verif3_top_mutants_rerun, whose proofs (spread18.log) ended with "Property
proved" after 25.0 and 25.5 s. In verif3_top_mutants the same proof stopped
at 25.3 s without a result under its CPU limit of 31 s, and the mutant was
counted as a survivor. That run shared the machine with the seed-1 draw and
other work (load average 6 to 9), and the rerun ran alone with three cores.
The mutant leaves the store-data station's output unreset, and the store
sequencer stores return_data only with return_valid, so no test can show it.

4 Second draw
=============

4.1 Results
-----------

The second draw (``--seed 1``) caught 30 of 30 in all modules, with mutant
13 proved equivalent and mutants 25 and 29 set aside and redrawn, and 18 of
20 in control logic. The following table lists its two survivors, which are
argued here but not proved.

=====  =====================================  ======================================
No.    Change                                 Why no port shows it
=====  =====================================  ======================================
93     zrop_top_command.sv:81, the quiet      only the edges at which STATUS.busy
       count's end test stuck at 1, so a      falls, COMMAND reads 0 and
       command starts and a load ends on the  rast_ready rises change, and
       first quiet cycle                      interface 6 gives none of them (4.2)
108    zrop_top_station.sv:35, valid_in       the clear value at the slices is
       inverted in the config station's       loaded one edge earlier, and the copy
       data enable                            it loads cannot change in that edge
                                              (4.3)
=====  =====================================  ======================================

4.2 Quiet count and the late load beats
---------------------------------------

With the end test stuck at 1, a command starts on the first cycle in which
every slice reads idle, every block has returned its masks and no load beat
is in the load router, and a load ends on the first such cycle after its last
beat was taken. Interface 6 states that STATUS.busy falls, COMMAND reads 0
and acceptance reopens when a command ends, but gives no edge at which a
command starts or ends, and does not say that busy stays 1 until the last
load beat is in the bin. The plan's command sequence section states the
opposite for a load, which may end while its last beat is still on its way to
a slice. A test that polls STATUS and expects busy at a given edge would
check a figure that the specification does not give, so the mutant stays.

A trace of the command controller found no command that started before the
slices had finished writing. Over the eleven runs, every command in the
mutant copy (build/verif3_exp/rtl_m93) started at least 3 edges after the
last SRAM write of any slice (7 in the unchanged RTL), and both copies pass
every run. The random runs ran 10
and 13 commands against 8 and 8, because their loops end at a fixed cycle
count and the mutant's commands end sooner.

What the plan calls harmless can be tested: blocks taken as acceptance
reopens must see every load beat. The committed bench never ended a load with
a beat in flight. Its loads ended on beats that kept one slice or another busy
until the last one was written, and STATUS.busy fell 7 edges after the last
SRAM write of a load (3 with the mutant). The run ``+test=bin`` now ends with
the step "load ending on late beats" (task load_ending_on_late_beats) before
its final store. It works as follows:

* A load is issued, and a block with full coverage is offered at once at a
  random location. Its plane (primitive 5) is flat at 0xF00000 in both views,
  above every depth that location held before the load, and the compare
  function is less.
* 4,092 beats are taken in a random order. The four view-0 beats of the
  block's location follow, each after a pause of 8 cycles in which every
  slice goes idle, and carry 0x5AFFFFFF in every sample.
* STATUS is polled over AHB-Lite until busy reads 0, and the bench's
  existing checks apply: busy must not read 0 before 4,096 beats were taken,
  no block may be taken before then or while a read that returned busy 1 was
  under way, and COMMAND must read 0 afterwards.
* The block waits on the port and is taken as acceptance reopens. Its view-0
  samples pass only if the late beats reached the SRAMs first. The model
  checks the four masks, and the final store checks every beat, including the
  block's write-back over the late beats.

The unchanged RTL ended this load 7 edges after the last beat was written.
The mutant copy ended it in the edge before that write, took the block at
the next edge and passed. The step was seen to fail on RTL copies whose slice
load inputs pass a delay line, so that a beat lands after the load has ended
(build/verif3_exp/rtl_slowN, N stages). The committed bench passed all eleven
runs with 32 stages. With the step the bin run failed with 20, 24 and 32
stages and passed with 16 to 19. With 32 stages it gave 18 errors::

   ERROR 26375000 ps: slice 2 block 5640 (x 27 y 7 prim 5 tag 8): mask 0400, expected 04ff (care ffff)
   ERROR 28471000 ps: store view 0 index 1006 sample 0: 5affffff, expected 5af00000
   BENCH FAIL 18 errors

The step adds 4,255 cycles to the bin run (30,333 to 34,588). Timed
alternately on a loaded machine, the bin run took 0.57 to 1.14 s before and
0.67 to 1.31 s after, and the eleven runs together 4.06 to 4.57 s before and
3.58 to 4.98 s after, the same within the noise. The top's bench check took
36 s with two cores before (rtl_simulation_s 4.4) and 29 s with three after
(rtl_simulation_s 3.7), build included. The default mutant draw took 371 s
with three cores (verif3_top_mutants_rerun), against 350 s for
verif2_top_mutants.

4.3 Config station data enable
------------------------------

The config station carries clear_pulse and the command's copy of the clear
value to the slices, and a slice reads cfg_clear_value only in the cycle of
cfg_clear (zrop_slice_bin.sv). With valid_in inverted in its enable, the
station loads its data in every cycle except that of the pulse, so the slice
reads the copy as it was one edge before the pulse instead of at the pulse.
The copy is taken only at an accepted COMMAND write (command_start) or a core
reset. In the cycle that sets the pulse the command is pending, so
command_current is nonzero and a COMMAND write gets ERROR with no effect
(interface 4.3), and the copy cannot change at that edge. A CLEAR_VALUE write
after the COMMAND write, or two COMMAND writes close together, cannot reach
the copy (interface 6), and the bench already makes both in ``+test=bin``. A
clear issued from idle gives the tightest case, a pulse one edge after the
COMMAND write takes effect, and the first clear of every run is one.

A trace of the value at each slice's cfg_clear in all eleven runs of the
committed bench showed the same value as the copy for all 26 clears in four
slices, in the unchanged RTL and in a copy with the mutant
(build/verif3_exp/rtl_m108). The value at the slices' cfg_clear_value pins
does differ in other cycles, but no slice reads it then.

The copy's clock gate also opens with scan_en, so scan_en high at the edge
that sets the pulse and low at the next one would separate the two designs.
Interface 3.6 holds scan_en at 0 in functional mode, so the mutant stays.

5 SRAM enables during a clear
=============================

5.1 Check
---------

The plan's bin depth store section states that an SRAM is enabled only for
a named access and never in an idle cycle, so a clear enables each SRAM in
exactly 256 cycles. The bench now checks this count for all 32
fakeram_256x128 at every clear of every run.

The count is taken in the bench's SRAM model, tb/fakeram_256x128_model.v.
Each instance registers its path in the package zrop_sram_activity at time
zero and counts the cycles in which ce_in is 1 at its clock edge while the
bench has counting on. Sign-off simulates a macro with its own model, which
for fakeram_256x128 was the kit's, and the bench's model served only the
four-state check. Both sign-off configurations therefore name
tb/fakeram_256x128_model.v as the model of fakeram_256x128, and the bench
does not build without it. A monitor bound to the macro was tried first and
was rejected by the design check::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/zrop_tb.sv:496 bind fakeram_256x128

The model behaves as the kit's does in two-state simulation: a read during a
write returns the old word, and a disabled cycle leaves rd_out unknown. The
second point is new to the four-state check, which still gives XCHECK PASS.

The count of one clear is taken in a window with these rules:

* It opens when the COMMAND write of the clear is issued and every block
  accepted so far has returned its four masks, because the command starts
  only then (interface 6).
* A block accepted while nothing has been counted was taken before the
  command took effect, so the window waits for its masks as well.
* The first block accepted after an enable has been counted closes the
  window eight edges later, two edges before that block can read a bank.
  When nothing follows, the window closes when STATUS.busy is read as 0,
  several cycles after clear_done.
* A core reset abandons the window.

At the close, 32 SRAMs must be registered and each must show exactly 256
enables. In a build with trace prints (of the bound monitor, with the same
window rules), the first clear row came 7 edges after
the window opened when blocks were in flight at the command and 14 edges when
none were, and the window closed 13 edges after the last row.

5.2 Seen to fail
----------------

An RTL copy under build/verif2_exp with ``clear_row != LAST_ROW`` stuck at 1
in zrop_slice_bin.sv line 152, in all four slices, was built with SYNTHESIS
defined. This leaves out the RTL's assertions, as the mutant runs do. The
workload run gave 32 errors and the bin run 96, one for each SRAM and clear,
and no other check fired::

   ERROR 854000 ps: zrop_tb.dut.u_slice0.u_bank0.u_sram_lo.u_macro enabled in 257 cycles for a clear, expected 256
   BENCH FAIL 32 errors

5.3 Results
-----------

The runs used copies of both sign-off configurations with the model line
added (build/verif2_exp/zrop_top.toml and zrop_slice.toml), from the project's
root with three cores:

::

   signoff run build/verif2_exp/zrop_top.toml   --only design,bench -j 3 --out build/signoff/verif2_top_bench
   signoff run build/verif2_exp/zrop_slice.toml --only design,bench -j 3 --out build/signoff/verif2_slice_bench
   signoff run build/verif2_exp/zrop_top.toml   --only mutants      -j 3 --out build/signoff/verif2_top_mutants

The following table compares them with the runs of section 1.

=======================  ========================  ========================
Check                    Before (verif\_)          After (verif2\_)
=======================  ========================  ========================
top mutants, all         29 of 30 (2 proved)       29 of 30 (2 proved)
top mutants, control     18 of 20                  19 of 20
mutant 103               survived                  caught by test=overflow
design, both levels      not run                   14 of 14 items
bench, top               15 of 15 items            15 of 15 items
bench, slice             14 of 14 items            14 of 14 items
clears checked           none                      26 over the 11 runs
=======================  ========================  ========================

In the mutant run, mutant 103 failed the overflow run with eight errors, one
for each SRAM of u_slice3. The clears are 3 in bin, 2 in plane, 7 in each
random run and 1 in each other run. The bench's simulation time is unchanged
within the noise of the machine: the old and new bench builds took 1.42 to
1.50 s and 1.45 to 1.68 s for the same four runs, timed alternately.

6 Clock ratios and the second bench step set
============================================

6.1 Clock ratios
----------------

The crossing between hclk and clk must work at any ratio of the two
clocks. The testbench now takes the hclk period from +hclk_period_ns
(2.5 ns when absent) beside +period_ns for clk. Two runs repeat the
AHB-Lite, fabric reset, configuration and core reset tests at other ratios,
each as one simulation of the four tests in turn from one reset (+test takes
a list of names joined by commas):

::

   +test=ahb,fabric_reset,config,core_reset +period_ns=3.0 +hclk_period_ns=2.5
   +test=ahb,fabric_reset,config,core_reset +period_ns=1.0 +hclk_period_ns=0.8 +hclk_phase_ns=0.35

A bench has at most twelve runs, so the overflow and plane tests now share
one run (+test=overflow,plane). The sign-off command appends +period_ns of
the first clock after a run's own arguments, and the first occurrence of a
plusarg is the one read. The points at which the bench drives hresetn are
now fractions of the hclk period, equal to the former 0.4 ns and 0.3 ns at
2.5 ns. The hclk phase of 0.3 ns keeps every hclk edge at least 50 ps from
every clk edge at 1.0 and 3.0 ns against 2.5 ns. At 0.8 ns it would put an
hclk edge on a clk edge every 4 ns, where the order of evaluation would
decide the synchronizers, so that run names a phase of 0.35 ns
(+hclk_phase_ns), again 50 ps from every clk edge.

On the RTL of the last commit both runs failed in the fabric reset test, 9
errors at clk 3.0 ns and 10 at hclk 0.8 ns. A transfer after a cut write
returned the old value, and the cut write landed afterwards::

   ERROR 15894000 ps: read of 014: 0c000000, expected 00000000
   ERROR 16049000 ps: write cut by hresetn after 1 cycles left CLEAR_VALUE 0c000000
   BENCH FAIL 9 errors

The same failure was seen with the committed bench and +period_ns=3.0 alone.
On the RTL with the new crossing, which decides each step from its own
handshake state, both runs pass.

6.2 Slices in reset at one edge
-------------------------------

The plan's core reset section gives every slice its reset through the same
number of registered stages, and every slice handles its quad of a block at
the same edges. The core reset test now starts two resets (pulses of 1 and
20 cycles) in an alternating stream with full coverage, in which every slice
reads and writes its SRAMs in every cycle. The SRAM model keeps the time of
each instance's last enabled cycle, and the bench requires the last enable
of every slice to fall on the same edge. The slice of an SRAM is taken from
the instance name (u_slice0 to u_slice3 in interface 1).

This catches mutant 29 of the default draw (reset lost in the near pair's
reset station), which section 3.2 could not. An RTL copy with the station's
reset tied off in pair 0 gave::

   core reset in a full stream: SRAMs last enabled 6, 6, 5 and 5 edges after rst_n was first sampled low
   ERROR 1933000 ps: core reset in a full stream: SRAMs of slice 2 last enabled at edge 5 of the reset, slice 0 at edge 6
   BENCH FAIL 4 errors

The unchanged RTL gives 5, 5, 5 and 5 edges at every ratio.

6.3 Clear against a lone block
------------------------------

The new input port registers know an acceptance only in the cycle after its
edge, and the command controller keeps its quiet count at zero in that
cycle (zrop_top_command.sv, quiet). Mutant 101 of the default draw removes
that term. A block taken at the very edge at which a COMMAND write takes
effect is then still in the input register while the slices read idle and
no block is counted, and a clear starts ahead of it.

The bin test now ends with the step "clear against a lone block" (task
clear_meets_lone_block). Six clears are written to an idle top, each at the
same phase of hclk against clk. The first finds the edge at which the write
takes effect from the fall of rast_ready, 11 edges after it was issued. The
others offer one block with full coverage so that it is taken 2 edges
before that edge up to 2 after it. The clear value alternates between 0 and
0x00FFFFFF, so a block tested against a half-cleared bin fails its mask. The
unchanged RTL took the blocks at edges 9, 10 and 11 and, for the last two,
after the clear, and passes. The RTL copy with mutant 101 failed with 32
errors from the SRAM enable check of section 5::

   ERROR 23574000 ps: zrop_tb.dut.u_slice0.u_bank0.u_sram_lo.u_macro enabled in 244 cycles for a clear, expected 256
   BENCH FAIL 32 errors

6.4 Latency bound
-----------------

The workload run measures the latency of isolated quads and every run fails
when an uncontended quad exceeds 20 edges from acceptance to the launch of
its mask (interface 3.2). To see the check fail, RTL copies with 5 and 6
extra register stages on the masks before the north output registers were
run (build/h_tb/exp/rtl_slow5 and rtl_slow6, not committed)::

   5 stages:  FIGURE quad_latency_cycles 20
              BENCH PASS
   6 stages:  ERROR 897000 ps: slice 0 block 0 (x 23 y 6 prim 0 tag 0): uncontended latency 21 edges exceeds 20
              BENCH FAIL ...

The current RTL gives 15 edges (16 at the blend unit's sampling edge).
Interface 3.2 counts to the launch edge, while the plan's verification
section states the bound at the sampling edge, one edge later. The bench
follows the interface, and the two documents differ by that one edge at the
bound.

6.5 Scan ports
--------------

The testbench and the four-state check size scan_in and scan_out by
TOP_SCAN_CHAINS of zrop_pkg, now 13. The four-state check gives XCHECK PASS
on the current RTL.

7 Survivors of the current RTL
==============================

7.1 Runs
--------

The runs were made from the project's root with two cores:

::

   signoff run signoff/zrop_top.toml   --only bench -j 2 --out build/h_tb/bench_before
   signoff run signoff/zrop_top.toml   --only mutants -j 2 --out build/h_tb/mut
   signoff run signoff/zrop_top.toml   --only lock,design,bench,mutants,coverage -j 2 --out build/h_tb/final_top
   signoff run signoff/zrop_slice.toml --only lock,design,bench -j 2 --out build/h_tb/final_slice
   signoff run signoff/zrop_top.toml   --only bench -j 2 --out build/h_tb/bench_after
   signoff run signoff/zrop_top.toml   --only mutants --seed 1 -j 2 --out build/h_tb/final_seed1

The first two ran on the last commit with the committed bench. The others
ran at the end, on the RTL with port registers on every port, the new
crossing and 13 scan chains, with the bench of section 6. The following
table compares the results.

=======================  ===============================  ===============================
Check                    Before (last commit)             After (current RTL)
=======================  ===============================  ===============================
top mutants, all         28 of 30, 1 proved               29 of 30, 1 proved
top mutants, control     19 of 20                         20 of 20
seed 1, all              30 of 30 (section 4)             30 of 30, 1 proved, 2 set aside
seed 1, control          18 of 20 (section 4)             18 of 20
top lines                652 of 652 (section 3)           665 of 665
top branches             287 of 287 (section 3)           288 of 288
bench, top               15 of 15 items                   16 of 16 items
bench, slice             14 of 14 items (section 5)       14 of 14 items
design, top              14 of 14 items                   14 of 14 items, 12 runs
bench check, top         48.5 s, simulation 3.8 s         52 s, simulation 5.1 s
default draw             730 s                            536 s
=======================  ===============================  ===============================

The bench check times include the Verilator build. The default draw before
ran while the machine was loaded (load average about 12), so its time is not
a fair comparison. In the final run the design, bench, coverage and mutant
checks of the top took 34, 105, 106 and 536 s with two cores, 538 s of wall
time together, and the slice's design and bench checks 38 s.

7.2 Survivors
-------------

The following table lists the survivors of both draws on the current RTL.

=====  =====  ============================================  ===============================
Draw   No.    Change                                        Status
=====  =====  ============================================  ===============================
0      18     zrop_top_station.sv:35, reset term of         proof stopped at its CPU limit
              g_pair[0].u_store_data_station's enable       (26.6 s in final_top),
              stuck at 0                                    proved in earlier runs (3.5)
1      91     zrop_top_command.sv:82, the quiet count's     argued (4.2 as mutant 93)
              end test stuck at 1
1      108    zrop_top_station.sv:35, valid_in inverted     argued (4.3)
              in the config station's data enable
=====  =====  ============================================  ===============================

Mutant 29 of the earlier default draw is caught by the core reset run
(6.2). Mutant 106 no longer exists, because the new crossing's access state
does not test req. The new mutant 101 is caught by the bin run (6.3).
Mutant 91 of the seed-1 draw is mutant 93 of section 4.2 on the new line
number, and the reasons given there still hold: the new quiet term keeps
acceptance out of the count, and the outstanding-block counter and the idle
lines alone decide that nothing is in flight, so only the edges at which a
command starts and ends move. Mutant 108 is unchanged (4.3): the clear
pulse is registered from the pending state, which the COMMAND write enters
at the edge that takes the copy, so the pulse still follows the copy by at
least one edge and the copy cannot change in the edge that the mutant skips.

8 Survivors of the sign-off draws
=================================

8.1 Runs
--------

The three survivors of the top's two draws were examined again on the RTL of
commit 127927b, from the project's root with two cores per run:

::

   signoff run signoff/zrop_top.toml --only mutants -j 2 --seed 1 --out build/signoff/mut_seed1_before
   signoff run signoff/zrop_top.toml --only mutants -j 2 --out build/signoff/mut_default_before
   signoff run signoff/zrop_top.toml --only bench   -j 2 --out build/signoff/mut_bench
   signoff run signoff/zrop_top.toml --only mutants -j 2 --out build/signoff/mut_default
   signoff run signoff/zrop_top.toml --only mutants -j 2 --seed 1 --out build/signoff/mut_seed1

No bench test could be written for any of them that stays within the
interface, so the bench and the RTL are unchanged and the second pair of
draws repeats the first. The reasons are given below, one survivor to a
section. The draws name them as follows::

   survivor 18 (all): rtl/zrop_top_station.sv:35: g_near_mask[0].u_mask_station.rst_n stuck at 0 in '!rst_n', in the logic of g_pair[0].u_store_data_station.data_enable
   survivor 91 (control): rtl/zrop_top_command.sv:82: 'idle_count == IDLE_COUNT_BITS'(IDLE_WAIT)' stuck at 1, in the logic of u_command.settled
   survivor 108 (control): rtl/zrop_top_station.sv:35: g_pair[0].u_config_station.valid_in inverted in '(|valid_in) | (|valid_out)', in the logic of g_pair[0].u_config_station.data_enable

Mutant 18 is named after the mask station's reset net because every station
shares core_rst_n.

The following table gives the results. Both pairs of draws ran on the same
sources.

=======================  ===================================  ===================================
Check                    First (mut\_\*\_before)              Second (mut\_\*)
=======================  ===================================  ===================================
default draw, all        29 of 30, 1 proved, survivor 18      29 of 30, 1 proved, survivor 18
default draw, control    20 of 20                             20 of 20
seed 1, all              30 of 30, 1 proved, 2 set aside      30 of 30, 1 proved, 2 set aside
seed 1, control          18 of 20, survivors 91 and 108       18 of 20, survivors 91 and 108
bench, top               the draws' own runs pass             16 of 16 items (mut_bench)
default draw time        746 s                                714 s
seed-1 draw time         884 s                                836 s
=======================  ===================================  ===================================

The bench check took 43 s with two cores (rtl_simulation_s 11.4). The
machine was shared with other runs throughout (load average 3 to 10), so
these times are not comparable with those of earlier sections.

The claims below were checked in RTL copies under build/mut_exp (not
committed), each with one mutant written into the source, and with a monitor
in a copy of the bench that reads the internal nets named in each section.
Every copy passed all twelve runs.

8.2 Store-data station reset term (18)
--------------------------------------

The mutant leaves g_pair[0].u_store_data_station's data register (return_data
of pair 0) out of the core reset unless the station's clock gate is open at
the reset edge, which needs valid_in or valid_out to be 1.

From the zero start that the check's proof uses, the register is nonzero only
in the cycle in which valid_out is 1. A slice drives store_data zero when it
is not valid (interface 7.1), and the station loads that zero bus at the edge
after its last valid. A reset edge with the gate closed therefore finds the
register at zero already, and both designs agree in every cycle. The proof
of this finished in about 25 s in earlier runs (3.5) and stopped at its CPU
limit of 31 s in mut_default_before and mut_default, so the mutant is counted
as a survivor.

From an arbitrary power-up state the register can keep a leftover value
through the reset. return_data of both pairs is ORed into the store
sequencer, which writes it into its FIFO only with return_valid. A leftover
would reach bin_store_data only if pair 1 returned a beat before pair 0's
next return had replaced it. That cannot happen, because every store starts
at beat index 0, which is quad 0 and so slice 0 (interface 6). Requests leave
in index order at one per cycle at most, and both pairs have one request
station, one store-data station and the same STORE_LATENCY. Slice 0's return
therefore replaces the leftover two edges before pair 1 can return anything.
From then on the register is nonzero only while return_valid[0] is 1, as
from the zero start, and the two pairs never return in the same cycle.

The mutant copy's bin run was started from all ones, as the mutant runs
are, and from random states (+verilator+rand+reset+2 with seeds 2 to 30).
Only seed 11 kept a leftover through the reset. Pair 0's return_data was
then nonzero without return_valid[0] in 12,815 cycles, from the reset to the
first store, and never while return_valid[1] was 1. All twelve runs passed
from that start. No run within the interface can show the mutant, so it stays.

8.3 Quiet count end test (91)
-----------------------------

With the end test stuck at 1, settled equals quiet. A pending command starts,
and a load ends, in the first quiet cycle instead of the fifth in a row. At
the ports this moves only the edge at which bin_load_ready or
bin_store_valid first rises, and the edge at which STATUS.busy falls,
COMMAND reads 0 and rast_ready rises. Each comes up to four edges sooner. Interface
6 fixes the order of a command against the blocks around it but gives no
edge or bound for either end.

The order is kept at the start of a command. A quad is counted from its
acceptance (accept term, then the slice's outstanding counter) until its
mask has returned, and from there the slice's idle line covers its stages
and write buffers. The idle line reaches the command controller two edges
late (the slice's idle register and the status station), but no work can
enter a slice in that time, because load beats exist only during a load.
Over the twelve runs the mutant copy started 82 commands at least 3 edges
after the last SRAM write, against 7 edges for 77 commands in the unchanged
RTL. The random runs issue more commands in the mutant copy, because their
loops end at a fixed cycle count.

At the end of a load, a beat that has left the load router but is still in
the load station or the slice's load register is not counted. The mutant can
therefore end a load with the last beat written one edge after STATUS.busy
falls, and it did so in the late-beat step of the bin run (4.2). A block
accepted as acceptance reopens passes the input register, setup, the
distributor, a quad station and the slice's FIFO before it reads a bank. In
that step the block read 11 edges after the last beat was written (19 in
the unchanged RTL). A store
or clear first needs a COMMAND write over AHB-Lite, which takes several hclk
cycles. Every later access thus sees every beat, so the mutant stays.

8.4 Config station data enable (108)
------------------------------------

With valid_in inverted, g_pair[0].u_config_station loads clear_value at every
edge except the one that takes clear_pulse. The unchanged station loads only
at that edge, the edge after it and at reset. At cfg_clear, u_slice0 and
u_slice1 therefore see the copy as it was one cycle earlier, and in other
cycles their cfg_clear_value pins follow the copy (0x00FFFFFF after a reset
instead of 0).

A slice reads cfg_clear_value only in the cycle of cfg_clear, into
bin_write_data (zrop_slice_bin.sv). The copy is loaded only at command_start,
which zrop_top_registers.sv raises only while command_current is 0, and at
reset. clear_pulse is set from run in the pending state, where
command_current is 1, and a reset clears both the copy and the pulse. The
copy thus cannot change at the edge that sets the pulse, and the value read
is the same. The mutant copy's monitor compared the value at every cfg_clear
of pair 0 with that of the unchanged station (42 clears in the twelve runs)
and found no difference, while the pins differed in 533 to 24,207 other
cycles of each run.

Only scan_en could change the copy at that edge, because the copy's clock
gate opens with it. Interface 3.6 holds scan_en at 0 in functional mode, so
the mutant stays.

9 Open
======

* Top survivors 18, 91 and 108 stand as argued in section 8. Mutants 91
  and 108 have no formal proof, and the proof of mutant 18 finishes only on
  an unloaded machine.
* Interface 3.2 and the plan's verification section count the 20-cycle
  bound to edges one apart (6.4). The bench counts to the launch edge.
* The ratio runs and the steps of sections 6.2 and 6.3 have run on RTL only.
  The gatesim check was not run, and the top has no final netlist of the
  current RTL.
* The bench does not yet check the one wait state and OKAY that interface
  2.2 now gives an address phase presented while hresetn is low. The
  fabric reset run presents one, inside the monitor's settling window.
* The slice's sign-off configuration runs its own list of eleven runs, with
  overflow and plane apart and no ratio runs. Its mutants and coverage were
  not run here.
* The SRAM enable check has not run on a gate-level netlist other than the
  mutants' synthesized one.
* Interface 2.1 does not state which bin samples are undefined after a core
  reset in mid-traffic. The reference model treats the locations of quads
  whose masks had not all returned, and of recent ones, as unknown.
