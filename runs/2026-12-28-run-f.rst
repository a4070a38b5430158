Run F: make signoff at one commit from an empty folder
======================================================

``make signoff RELEASE=1 THREADS=12`` in a clone of commit ``6ee5a48``
whose build folder was a new, empty folder, started at 06:17 UTC. Nothing
was copied into the folder and the clone did not move during the run, so
this is the first run of the whole flow at one commit from nothing to the
end. Beside it ran, at lower priority, the rest of the top's sign-off of
run E's layouts (``--only``, three cores), the view check on run E's
layouts (two threads), a CI dry run (five threads) and, from 08:40, the
slice of the fix below in a folder of its own (six threads).

Stage times
-----------

Seconds. Slice (six threads): synthesis 52, floorplan 6, power grid 50, scan
7, placement 601, placement repair 137, abstract 12, clock tree 496, global
route 2,137, detailed route 1,709, extraction 25, ECO 1,562, Vt stage 89,
finish 17, GDS 12, views 130, 123 and 126. Top: synthesis 17, floorplan 7,
power grid 361, scan 7, placement 258, placement repair 36 (beside the
slice), then clock tree 372, global route 868, detailed route 1,139, ECO round 1
908, ECO round 2 1,088, extractions 18 and 15, finish 412, GDS 41. The top
reached its GDS at 09:41, 3 hours 23 minutes after the start; run E's top
had stopped in its second ECO round at about the same point.

The slice
---------

**Slice sign-off at the release bars: SIGNOFF FAIL, one item.** Every
check passed but ``clocks``, whose ``slew`` item read 75.5 ps at TT on
``u_bank3.cb_row[0]_reg/CLK`` against 60 ps (1 of 9,747 clock pins, both
modes). The other figures: setup +9.0 ps at SS (``qh_data[11]`` output),
hold +15.2 / +10.0 / +5.4 ps at SS / TT / FF; port registers 30.7 ps from
the mean; 53,400 placed cells; 70.34 mW at TT; IR drop 0.18%; mutants 26
of 30 and 20 of 20 in control logic; DRC clean.

The cause is in the clock tree stage. The tree builder put
``u_bank3.cb_row[0]_reg`` (x = 224.4 um) on the leaf of
``clkbuf_leaf_118_clk_regs`` (x = 135.8 um), whose other sinks are the
five ``init_row`` flops beside the buffer, about 90 um away. The ECO's
clock leaf rule took the buffer from BUFx8 to BUFx12 (its rule for a leaf whose sinks read over 70 ps at SS),
and the Vt stage took it to the SLVT flavour (76.9 to
75.5 ps at TT); neither can shorten the wire. In run E the same register
was the worst clock pin too, on the same leaf, at 61.1 ps before and
59.5 ps after the Vt swap: the wire's route decided which side of 60 ps it
fell.

The top's clock tree stage has had a step for this since the first top
builds: a register more than 40 um from its leaf buffer moves to the
nearest leaf of the same gated or free tree within 40 um and half the
distance, or gets a BUFx4 leaf of its own beside it. Commit ``eaefd53`` moves that
step into flow/common/clock_leaves.tcl (``move_far_registers``, with the
helpers of flow/top/clock_groups.tcl that it reads) and calls it from both
levels' clock tree stages. On run F's placed slice it moves one register
and adds no buffer. The top's clock tree stage run again with the shared
procedure on run F's inputs moved 26 registers and added 20 buffers, as run
F's own stage did, and wrote the same timing report.

The fixed slice was built in a folder of its own, from run F's placement
repair database, with the stage scripts of ``eaefd53`` and the recipes'
commands (clock tree to views, six threads, 08:32 to 10:15). The clock tree
stage moved one register and added no leaf buffer; the Vt stage found no
clock pin over its 58 ps target. ``signoff run --release`` on that slice
passed every check but three that could not run, since the folder had no
synthesised netlist (size, equiv and gatesim; record then missed the
synthesis cell count): clock-pin slew **35.4 ps** at TT, setup +6.0 ps at
SS, hold +4.0 ps at FF, port registers 33.7 ps from the mean, 53,380 placed
cells, IR drop 0.18%, mutants 26 of 30 and 20 of 20. With run F's
synthesised netlist copied in (synthesis does not read the changed files),
``--only size,equiv,gatesim`` passed all three. Those are two runs, not one
sign-off, and no top was built on this slice.

The top
-------

Finish on the extracted wires with the slice views: setup +10.4 ps at SS,
hold +25.5 / +15.9 / +7.9 ps at SS / TT / FF; 9 Vt swaps for the slice port
budgets, none left over; smallest hold share margin +10.9 ps
(``u_slice2/lki_data[1]``, FF), no delay cell needed. Clock-pin slew at
the slice pins 63.3 ps at SS, **55.5 ps at TT** and 52.2 ps at FF
(``u_slice0/clk``), under 60 ps at TT this time. ECO round 1 routed to 0
violations (330, 29, 27, 0), round 2 as well (26, 6, 5, 0).

**Top sign-off at the release bars: SIGNOFF FAIL, one item.** 29 checks
passed; ``levels`` failed because the slice's report says FAIL. Setup
+10.4 ps at SS, hold +28.9 / +15.9 / +7.9 ps at SS / TT / FF; clock-pin
slew 37.5 ps at TT; port registers 27.9 ps from the mean; 28,035 placed
cells; 566.8 mW on the workload; IR drop 1.89%; mutants 28 of 30 and 18 of
20; DRC clean on the command's sample; record within 2% of
runs/signoff.csv.

The own checks
--------------

- **Flat timing: FLAT TIMING PASS.** Judged slacks: setup +10.4 ps at SS
  in func mode (+592.8 ps in shift), hold +27.7 ps at SS and +6.0 ps at FF
  in both modes. Every row of the budget table is at zero or more in both
  modes. The narrowest: ``lki_data`` setup +10.5 ps (``u_slice0``),
  ``scan_in`` setup in shift +12.6 ps, ``lw_data`` hold +13.6 ps,
  ``lki_data`` hold +14.6 ps; ``qh_data`` setup +20.3 ps (``u_slice7``).
  The table is in doc/budget_table.rst as the after column.
- Scan shift: PASS, the slice's 4 chains (2,949 cycles) and the top's 9
  chains through the slices (11,020 cycles).
- Four-state reset simulation: PASS, both orders of the reset pins.
- SLVT share: slice 5.3%, top 2.7% of the final netlists' cells: PASS.
- Flat IR sum: PASS, VDD 2.07% and VSS 1.94% against 3%.

``make signoff`` ended at 11:02 with exit status 1 (slice and top sign-off
1, own checks 0, IR sum 0), 4 hours 44 minutes after the start.

The view check on run F's layouts
---------------------------------

``make view-check`` on run F's views, netlists and SPEF, two threads a
session, after the run: **71 of 84 figures within 3 ps** (13 findings):
``tick`` early and late and ``rst_n`` early at SS (-4.4, +3.3, -3.0 ps),
``qh_credit`` late at SS (+3.7 ps), ``qh_data`` late at TT and FF (-3.7,
-5.3 ps), ``lko_data`` late at FF (-3.3 ps) and the scan ports at TT and FF
(up to -11.0 ps as groups; 33.4 ps at ``u_slice5/scan_in[3]`` at SS). The
causes are those of run record Where the slice view and flat timing still
differ.

What is left
------------

- A ``make signoff`` from an empty folder at a commit with the slice's
  far-register step (``eaefd53`` or later), to SIGNOFF PASS at both levels.
  Run F's only misses are the slice's clock pin and the top's ``levels``
  check that follows from it; signoff/pending lists them.
- The slice's timing view: 71 of 84 figures within 3 ps on run F's
  layouts; the causes are in the layout beside the pins, and neither fix
  is in the flow.
- runs/signoff.csv was not renewed, as no level of run F signed off.
