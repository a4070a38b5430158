# Condor-URR

Condor-URR is the usage reporting engine of an edge 5G user-plane accelerator. It
counts bytes, packets and active seconds for 8,192 forwarding rules, compares
them with volume, time and event positions armed by the control plane, and
raises reports to the host and quota-hold notices to the packet forwarding
engine. It is built in ASAP7 for a 1.0 GHz core clock as eight copies of one
hardened rule slice (`urr_slice`, 1,024 rules and eight 256x128 SRAMs each)
around the shared top level `condor_urr`.

![Assembled subsystem, routed (run I)](runs/condor_urr_final.png)

## Targets and results

Every figure below comes from run I (`runs/2026-12-30-run-i.rst`): one
`make signoff THREADS=8` at commit `5692fa8`, in a clone whose build folder
started empty. Figures that rest on the SRAM's abstract, typical-only model
(timing of paths through an SRAM, IR drop, power) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | slice +3.1 ps (`qh_data[3]`), top +22.3 ps, flat +10.5 ps | slice sign-off, top sign-off, flat timing |
| hold at SS, TT and FF | 10 ps uncertainty | slice +15.4 / +8.5 / +3.6 ps at SS / TT / FF (FF: `qh_data[3]`); top +23.6 / +15.9 / +7.9 ps; flat +23.6 ps at SS, +6.3 ps at FF | slice sign-off, top sign-off, flat timing |
| clock-pin slew at TT | at most 60 ps | slice 34.9 ps, top 36.7 ps at the registers; 58.7 ps at the slice pin `u_slice0/clk` in the top's finish report (66.7 ps at SS), which the sign-off does not judge | slice sign-off, top sign-off, top finish |
| port registers from the mean clock arrival | at most 50 ps | slice 31.6 ps, top 26.7 ps | slice sign-off, top sign-off |
| spread throughput | 2 events per cycle | 2,000 per 1,000 cycles | top sign-off (bench run `workload`) |
| hot-rule throughput | 1 event per cycle into one slice | 1,000 per 1,000 cycles, top and slice | top and slice sign-off (bench runs `hot`) |
| event to quota-hold notice | at most 12 cycles | 9 cycles | top sign-off (bench run `latency`) |
| cells, slice | about 39,000 (estimate 22,000, ceiling 44,000) | 38,941 at synthesis, 53,337 in the final layout | slice sign-off |
| cells, top | about 17,300 (estimate 14,000, ceiling 28,000) | 17,443 at synthesis, 28,031 in the final layout | top sign-off |
| die area | slice at most 32,000 um2, top at most 366,000 um2 | slice 31,738.6 um2, top 364,585 um2 | slice sign-off, top sign-off |
| slice utilization | 53% | 53.7% at floorplan, 61.5% in the final layout | slice floorplan stage, slice sign-off |
| channels between slices | at most 12 um | 11.88 um (11.9 um snapped to the site grid) | top floorplan stage |
| SLVT share | at most 32% per level | slice 5.3%, top 3.0% of the final netlists' cells | own checks |
| static IR drop | 3% flat (0.5% slice, 2.5% top) | slice 0.18%, top 1.89%, flat 2.07% VDD and 1.94% VSS (estimates) | slice sign-off, top sign-off, IR sum |
| DRC and LVS | clean | both clean, DRC on the command's sample of windows | slice sign-off, top sign-off |
| one slice constraint set in eight places | flat timing passes | FLAT TIMING PASS, every slice port row at zero or more in both modes; narrowest `ready` setup +11.4 ps (`u_slice4`), `lw_data` setup +11.7 ps and hold +13.6 ps, `scan_out` setup +17.5 ps, `tick` hold +18.6 ps, `qh_data` setup +55.1 ps | flat timing |
| scan | full scan, every chain shifts | slice 4 chains (2,949 cycles), top 9 chains through the slices (11,020 cycles) | own checks |
| mutants | 26 of 30, 14 of 20 in control logic | slice 26 of 30 and 20 of 20 by the main runs, top 27 of 30 and 18 of 20 | slice sign-off, top sign-off |
| power at TT | | 566.9 mW on the workload (estimate) | top sign-off |

The cell counts are far over the estimates of the requirements, and the plan was
corrected after the first synthesis. The Size section of the specification
shows where the flops go. Every level stays under its ceiling.

## Status

Run I signs off both levels at the release bars: SIGNOFF PASS for the slice
(29 checks) and for the top (30 checks), and `make signoff` ended with exit
status 0 (flat timing, scan shift, four-state reset simulation, SLVT share and
flat IR sum all pass). `signoff/pending` is empty.

Known weaknesses, written down here rather than waived:

- The slice's outputs have the least margin: `qh_data[3]` has +3.1 ps of
  setup at SS and +3.6 ps of hold at FF in the slice's sign-off. The slice's
  Vt stage read +6.5 ps of setup on the same layout, so the stage and
  sign-off still differ by about 3 ps on the outputs; the cause is not
  known.
- The slice's timing view is within 3 ps of flat timing on 72 of 84 figures
  on run G's layouts (`make view-check`, 12 findings: the scan ports up to
  17.5 ps, `qh_data` late at TT and FF up to 8.8 ps, `qh_credit` at SS and
  `rpt_credit` at TT under 4 ps). The causes are in
  `runs/2026-12-28-view-limits.rst`; `doc/integration.rst` (Timing view
  accuracy) gives the margins a chip should keep at the slice pins.
- Mutants that the benches do not catch: in the top 5, 7 and 28 of the main
  draw and 91 and 101 of the control draw, in the slice 2, 5, 12 and 27.
  Slice 27 (the seconds WRAP of bank 0) and top 28 (bit 14 of the register
  port's Gray seconds copy stuck at 0) need 16,384 or more ticks, beyond a
  bench run at the specification's tick spacing; the others were not
  analysed in this round.
- Hold at FF is the narrowest hold figure at every level (slice +3.6 ps,
  top +7.9 ps, flat +6.3 ps), and the clock-pin slew at `u_slice0/clk` is
  66.7 ps at SS (58.7 ps at TT, where the bar applies).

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
| `make top-finish` | top clock tree, global route with setup and hold repair, detailed route, two ECO rounds on extracted wires that reroute only the nets they change, each route in an OpenROAD session of its own, and put delay cells where a slice port's hold share comes within 12 ps of its budget, Vt swaps on the final extraction for the slice ports' setup shares, for setup under 10 ps and for hold under 8 ps, fill and the assembled subsystem GDS, on the slice views |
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
