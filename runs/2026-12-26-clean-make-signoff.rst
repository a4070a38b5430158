make signoff from a clean checkout
==================================

``make signoff THREADS=6`` ran on a fresh clone of commit ``00b81d3`` (the
second pass: two top ECO rounds), with an empty build folder and an empty HOME,
beside the ECO and sign-off runs of the same day. It is the first run of the
whole target from a clean checkout.

What ran
--------

- Slice, synthesis to GDS and the hand-off views: 02:55 to 04:40, 107 minutes of
  stage time.
- Slice sign-off (``signoff run signoff/urr_slice.toml``, whole, both modes):
  SIGNOFF OPEN, 26 checks pass, only the mutant draw open (25 of 30), as in the
  build it was compared with. The lock check was not applicable, since a clone
  outside the project's working folder has no locked limits beside it; the
  committed limits were read as always.
- Top, synthesis to GDS on the new slice views: to 06:31, 92 minutes of stage
  time.
- Top sign-off: stopped by the kernel for memory (exit status 137) after its
  gate-level simulation check, while a second top sign-off of another layout
  ran beside it (that one kept 15 GB). It was not repeated, so this run gives
  no top sign-off verdict.
- The project's own checks then ran, as the target runs every step even when
  one fails: scan shift passes on both levels (slice 4 chains, top 9 chains,
  11,020 cycles), the four-state reset run passes in both orders, the SLVT
  share is 4.8% (slice) and 2.2% (top), flat timing fails with 26 findings
  (setup -0.1 ps at SS on 1 endpoint, hold -1.6 ps at FF on 11, the port
  budget rows, and the shift-mode registers behind clock gates, which that
  commit's flat script still left without a clock), and the IR sum fails
  because the top's sign-off wrote no report.
- ``make signoff`` failed, as it must with a step failed; its summary lists
  the exit status of each step: slice sign-off 0, top sign-off 137, own
  checks 2. It ended at 07:14, 4 hours 19 minutes after it started.

A clean build does not repeat an incremental one
------------------------------------------------

The slice and the top of this run differ from the layouts in ``build/`` that
were signed off, which were built stage by stage over two passes with
scripts that changed between stages. Same RTL, same scripts at the end:

.. list-table:: Clean build against the incremental build
   :header-rows: 1

   * - figure
     - incremental (second pass)
     - clean checkout
   * - slice setup at SS (sign-off)
     - +12.4 ps
     - +0.4 ps
   * - slice hold (sign-off)
     - +7.8 ps
     - +6.0 ps
   * - slice port registers from the mean
     - 40.9 ps
     - 38.3 ps
   * - slice clock-pin slew at TT
     - 36.1 ps
     - 46.6 ps
   * - slice IR drop
     - 0.18%
     - 0.17%
   * - top setup at SS (finish report, two ECO rounds)
     - -57.3 ps
     - +9.7 ps
   * - top hold at SS / FF (finish report)
     - -1.1 / +5.2 ps
     - +5.8 / +4.7 ps
   * - top port registers from the mean at SS (finish report)
     - 80.4 ps (sign-off)
     - 82.4 ps
   * - top pins over the Liberty slew limit (finish report)
     - 1 (333.1 ps)
     - 1 (321.0 ps)

The top's port register miss comes back in the clean build, since it is
structural (the 17 registers on a mixed tree net); the ``scan_in[5]`` setup
miss does not, since it came from where one repair placed its buffers. The
top's later ECO rounds (3 to 5, runs/2026-12-26-top-eco-rounds.rst) address
both kinds, but they have only run on the incremental build.
