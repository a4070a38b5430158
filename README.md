# Condor-URR

Condor-URR is the usage reporting engine of an edge 5G user-plane accelerator. It
counts bytes, packets and active seconds for 8,192 forwarding rules, compares
them with volume, time and event positions armed by the control plane, and
raises reports to the host and quota-hold notices to the packet forwarding
engine. It is built in ASAP7 for a 1.0 GHz core clock as eight copies of one
hardened rule slice (`urr_slice`, 1,024 rules and eight 256x128 SRAMs each)
around the shared top level `condor_urr`.

![Assembled subsystem, routed](runs/condor_urr_final.png)

## Targets and results

Each figure names its run. The runs are listed under the table, and all of them
are of the RTL frozen at commit `28da7f9`. Figures that rest on the SRAM's
abstract, typical-only model (timing of paths through an SRAM, IR drop, power)
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | slice +11.5 ps, top +22.5 ps, flat +18.1 ps | slice sign-off, top sign-off, flat run |
| hold at SS, TT and FF | 10 ps uncertainty | slice +14.8 / +10.7 / +6.2 ps at SS / TT / FF; top +21.6 / +15.4 / +5.0 ps; flat +18.5 ps at SS, +5.0 ps at FF | slice sign-off, top sign-off, flat run |
| clock-pin slew at TT | at most 60 ps | slice 49.8 ps, top 38.2 ps | slice sign-off, top sign-off |
| port registers from the mean clock arrival | at most 50 ps | slice 35.6 ps, top 27.2 ps (FF) | slice sign-off, top sign-off |
| spread throughput | 2 events per cycle | 2,000 per 1,000 cycles | top sign-off (bench run `workload`) |
| hot-rule throughput | 1 event per cycle into one slice | 1,000 per 1,000 cycles, top and slice | top and slice sign-off (bench runs `hot`) |
| event to quota-hold notice | at most 12 cycles | 10 cycles | top sign-off (bench run `latency`) |
| cells, slice | about 39,000 (estimate 22,000, ceiling 44,000) | 38,941 at synthesis, 53,420 in the final layout | slice sign-off |
| cells, top | about 17,300 (estimate 14,000, ceiling 28,000) | 17,326 at synthesis, 27,790 in the final layout | top sign-off |
| die area | slice at most 32,000 um2, top at most 366,000 um2 | slice 31,738.6 um2, top 364,585 um2 | slice sign-off, top sign-off |
| slice utilization | 53% | 53.7% at floorplan, 61.6% in the final layout | slice sign-off |
| channels between slices | at most 12 um | 11.88 um | layout of the top sign-off |
| SLVT share | at most 32% per level | slice 5.3%, top 2.7% of the final netlists' cells | own checks |
| static IR drop | 3% flat (0.5% slice, 2.5% top) | slice 0.17%, top 1.89%, flat 2.06% VDD and 1.94% VSS (estimates) | slice sign-off, top sign-off, own checks |
| DRC and LVS | clean | both clean, DRC on the command's sample of windows (top 738 of 3,686) | slice sign-off, top sign-off |
| one slice constraint set in eight places | flat timing passes | every slack and every port row at zero or more on the revised budgets; narrowest `ev_credit` hold, 0.6 ps | flat run |
| scan | full scan, every chain shifts | slice 4 chains, top 9 chains through the slices | own checks |
| mutants | 26 of 30, 14 of 20 in control logic | slice 26 of 30 by the main runs (27 with the extra bench) and 20 of 20, top 28 of 30 and 18 of 20 | slice sign-off, top sign-off |
| power at TT | | 566.8 mW on the workload (estimate) | top sign-off |

| run | what it is | record |
|---|---|---|
| slice sign-off | whole sign-off of the slice rebuilt on the revised port budgets (flow of commit `990a6ea`), both modes, with the current testbench, SIGNOFF PASS | `runs/2026-12-26-rebudget.rst`, `runs/2026-12-26-limit-write-gaps.rst` |
| top sign-off | whole sign-off of the top rebuilt on that slice's views (flow of commit `f011f1e`), both modes, SIGNOFF PASS | `runs/2026-12-26-top-rebuild.rst` |
| flat run | ninth flat run: both final layouts, the after column of the rebudget | `doc/budget_table.rst` (Eighth and ninth runs) |
| own checks | `make vt-final ir-sum checks` on both final layouts | `runs/2026-12-26-top-rebuild.rst` |

The cell counts are far over the estimates of the requirements, and the plan was
corrected after the first synthesis. The Size section of the specification
shows where the flops go. Every level stays under its ceiling.

## Status

The figures above come from the slice rebuilt on the revised port budgets and
from the top rebuilt on that slice's views with the two-round flow. Both were
built incrementally, stage by stage, not by one `make signoff` from a clean
checkout. The RTL is frozen at commit `28da7f9`, and a later RTL change needs
a reason from a report, a review or a failing test.

Closed:

- The slice has SIGNOFF PASS in both modes on the revised budgets.
- The top rebuilt on that slice has SIGNOFF PASS in both modes, so the
  subsystem is signed off on incremental builds (`runs/2026-12-26-top-rebuild.rst`).
- Flat timing across both levels passes with every slice port row at zero or
  more, so the one rebudget is closed. The first flat run on both rebuilt
  levels found three rows over budget on the top's side, and the top's finish
  now fixes such rows with Vt swaps (`runs/2026-12-26-top-rebuild.rst`).
- The slice bench's main runs catch 26 of 30 mutants, the release bar.
- `signoff/pending` is empty.

Open:

- No `make signoff` from a clean checkout has run to the end, so there is no
  release run and no release 1.0. The clean build of 2026-12-27
  (`runs/2026-12-27-clean-build.rst`) met four faults in turn and each is
  mended in the flow: unbuffered scan inputs, a stamp race in the two-lane
  make, the global-route stage's repair stopping on its own legalization, and
  a slice sign-off that failed on -4.0 ps of hold at FF and 60.1 ps of
  clock-pin slew at TT. The slice of that build then passed its whole sign-off at the release bars
  (hold +0.6 ps at FF, the thinnest margin). The top's stages, its sign-off,
  flat timing, the own checks and `make handoff` of that build had not run at
  the time of this status.
- The slice's timing view agrees with flat timing within 3 ps on 75 of 84
  figures on the rebuilt top, and is 8.6 ps off at worst, on the scan inputs at
  FF (`make view-check`), so its 3 ps goal is not met.
- The narrowest margins are thin: `ev_credit` hold 0.6 ps over its budget, and
  the clock-pin slew of `u_slice4/clk` 59.2 ps at TT in the top's own report.
- The seconds WRAP mutant falls to the extra bench `wrap` alone, and the three
  other survivors change no output that stimulus within the interface can
  reach:

| survivor | why no output changes |
|---|---|
| the link-out queue's `free[3]` stuck at 0 | it is never set, since free runs 0 to 4 |
| the sweep walker's clock-gate enable held at 1 | it only clocks flops that would load what they already hold |
| report slot 3 of bank 3 clocked on the falling edge | it captures the same data half a cycle early and is never read in its write cycle |

The records in `runs/` give the causes and the next steps, and
`doc/integration.rst` gives what a chip needs to place the subsystem or the
slice.

## Building

The flow is our own Yosys and OpenROAD Tcl, one script per stage with a
checkpoint each, driven by make. Each stage reruns when the content of its
inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench and mutant checks at both levels, the slice through global placement with the floorplan and scan check and its bad inputs, the early sign-off checks of the placed slice and the synthesized top, and the SLVT share |
| `make slice-place`, `make slice-repair` | slice synthesis, floorplan, power grid, scan, placement, placement repair |
| `make slice-abstract` | slice LEF and one Liberty view per corner for the top |
| `make top-place`, `make top-repair`, `make top-congestion` | the top with the slice as a hardened macro, and its global-route congestion |
| `make slice-finish`, `make slice-views` | slice clock tree, global and detailed routing, the ECO on extracted wires, Vt swaps on the routed database for output setup, clock-pin slew and hold, fill, GDS, then LEF, Liberty per corner, netlist and SPEF for the top |
| `make top-finish` | top clock tree, global route with setup and hold repair, detailed route, two ECO rounds on extracted wires that reroute only the nets they change, fill and the assembled subsystem GDS, on the slice views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each level in every mode at the release bars (`build/slice_signoff`, `build/top_signoff`; `RELEASE=0` records the figures in `runs/signoff.csv` instead), flat timing, the scan and four-state simulations, the SLVT share and the flat IR sum; two lanes, so set `THREADS` to about half the cores |
| `make flat-timing` | flat timing across both levels and the slice port budget table (`doc/budget_table.rst`) |
| `make view-check` | the top timed through the slice's views against flat timing at SS, TT and FF, by port group (`make view-check-cases` shows it failing on a view of the wrong corner) |
| `make checks`, `make ir-sum` | scan shift through every chain of both final netlists, the four-state reset simulation, the flat IR-drop sum; `make checks-cases` and `make flat-timing-cases` show each check failing on its bad inputs |
| `make handoff` | the hand-off views of both levels in `build/handoff` (`doc/integration.rst`, Hand-off folder) |
| `make model` | the Murphi protocol models (needs rumur; not part of CI) |

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, rumur, Python 3, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/`, `model/` simulation models of the SRAM and clock-gate cells |
| `tb/` | reference model and the top and slice testbenches |
| `constraints/` | one SDC per level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and ECO scripts per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by the sign-off command |
| `model/` | Murphi models of the bank pipeline and the command crossing |
| `doc/` | specification, interface, integration notes, slice port budget table, design review, models |
| `runs/` | run table and records |
| `scripts/`, `tests/` | own checks and their test inputs |
