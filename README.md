# Cheaha-VCP

Cheaha-VCP is the parameter-buffer vertex compactor of a tile-based mobile
GPU, built in ASAP7 at 1066.7 MHz. Eight copies of a hardened lane partition
(`vcp_lane`) take post-transform triangles from eight shader cores, each on
its own clock of up to 1250 MHz, and cull them on clip codes, facing and
sample coverage. The top (`vcp_top`) merges the lanes in batch order, gives
every surviving vertex a dense index, fetches its varyings and writes
primitive and vertex blocks over AXI4 into a ring, releasing a descriptor to
the tiler once a block's varyings have landed. The design is full scan and
clock gated.

![Top level after routing, pass 6](runs/vcp_top_layout.png)

**Release 1.0 (commit 34d87f9): the lane is signed off, the top is not.**
In a clean-clone `make signoff` run of that commit ([runs/release_1.0.rst](runs/release_1.0.rst)),
the lane gives SIGNOFF PASS (26 checks) and the top SIGNOFF OPEN: 27 checks
pass, setup and hold among them at every corner in both modes, the
gate-level runs, the mutants, routing, LVS, DRC and the timing audit, and
static IR drop stays open at 2.19% on VSS against 2% (VDD 1.63%), set by one
row of cells under the vertex blocks whose rail has no via to the M5 straps.
After the release, pass 6 (flow 30d1f6a, [runs/vcp_top_pass6.rst](runs/vcp_top_pass6.rst))
joins that rail to its net by M3 jumpers (static drop 1.66% in sign-off)
and closes setup on the perturbed route by a threshold ECO on the routed
layout (setup at SS +5.4 ps, hold +2.8 ps at worst in sign-off's timing
checks), which also brings rst_core_n into lane 4 within its 800 ps bound
in flat timing.
The top's own checks miss the clock targets (insertion of clk_core and
clk_cfg, skew of clk_core and of seven link slices) at SS, and the flat
timing check across the levels fails on rst_core_n into lane 4's reset
synchronizers. The lane misses its utilization target after routing. Every
open item is listed in [signoff/pending](signoff/pending), with figures,
causes and trials in [runs/vcp_top_pass5.rst](runs/vcp_top_pass5.rst). The
RTL is frozen at commit 8c932fe, and the outline with it (specification,
section 16); later RTL changes need a reason from a run report, a review or
a failing test.

## Targets and results

Each figure names the run record in [runs/](runs/) and the commit it comes
from. SRAM figures rest on the kit's typical-only views and are estimates.
Top figures come from the frozen RTL (8c932fe). Pass 5r is the layout of
the flow of commit 783ebfb, with the setup ECO ahead of the shift-hold ECO,
and the release run (release_1.0, commit 34d87f9) rebuilt it exactly.

| Target | Limit | Lane | Top |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, whole run (release_1.0, 34d87f9) | OPEN, 27 passed, ir open (release_1.0, 34d87f9) |
| clk_core setup at SS | 0 ps slack | +19.2 ps (release_1.0) | +5.2 ps (release_1.0, pass 5r) |
| Hold at SS, TT, FF | 0 ps slack | +5.6 ps (release_1.0) | met in both modes at every corner, +2.7 ps at worst (shift, FF; release_1.0) |
| Lane aspect, utilization | about 1.6:1, 62% | 1.59:1; 64.75% placed, 69.25% routed, a miss (targets check, release_1.0) | |
| Top aspect, channels | about 2.5:1, at most 10 um | | 452.7 x 188.5 um (2.402:1), the frozen outline; 9.72 um (vcp_top_pass4) |
| SLVT share | at most 35% of cells | 0.8% (vcp_lane_pass1) | 6.84% routed (targets check, release_1.0) |
| Hold buffers | 8% lane, 10% top of cell area | 4.49%: scan 2.83%, other 1.66% (targets check, release_1.0) | 9.46% routed: scan 3.28%, crossing 0.53%, macro 0%, other 5.65% (targets check, release_1.0) |
| Insertion delay | 600 ps clk_core and clk_sc, 420 ps clk_cfg | clk_sc 309 ps, clk_core 239 ps at SS (vcp_lane_pass1) | clk_core 624.2 ps, clk_cfg 521.5 ps, clk_scN at most 394.6 ps at SS with derates; all met at FF (targets check, release_1.0) |
| Skew | 100 ps clk_core, 80 ps others | clk_sc 46, clk_core 39 ps (vcp_lane_pass1); scan_clk 71.7 ps with derates (targets check) | clk_core 119.6 ps among the top's registers and 161.6 ps across the levels at SS; clk_scN 73.6 to 101.6 ps, seven of eight over; clk_cfg 67.7 ps; all met at FF (targets and flat checks, release_1.0) |
| Static IR drop | 1% lane, 2% top | within 1% (release_1.0) | 1.63% VDD, 2.19% VSS in the cell row under the vertex blocks, a miss; fed where the chip's M8 straps, in rows 17.28 um apart, land on the M7 straps (release_1.0); 5.05% with one feed point a net every 43 um (vcp_top_pass5, section 2.3) |
| Routing, LVS | no violation | clean (release_1.0) | clean (release_1.0, pass 5r) |
| Cells | about 19,000 a lane, 43,000 top logic (limits 38,000 and 86,000) | 18,650 synthesized (signoff_vcp_lane) | 43,120 synthesized (8c932fe) |
| Lane rate | 3 clk_sc cycles a triangle | 3.00 (lane bench workload) | |
| Top rates | 1 core cycle a triangle and an attribute beat | | 1.000 and 1.000 (top bench workload, 8c932fe) |
| DRC | no marker beyond a stock block's | 0 markers (release_1.0) | no marker in the 175 of 874 windows that the deck ran on (release_1.0) |

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the four tools named in [tools/README.rst](tools/README.rst)
with their versions and the step each runs, OpenROAD, KLayout and Verilator.
`rumur` (a Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through signoff, the lane flow through placement with its floorplan and scan check, the equivalence proof, and early sign-off of both levels |
| `make place-lane`, `make gds-lane`, `make views-lane` | the lane through placement, to GDS, and its hand-off views |
| `make place-top`, `make gds-top`, `make views-top` | the top through detailed placement, to GDS (`TOP_ROUTE_SOURCE=14_detail_route_failed` takes a failed detailed route on, for a first sign-off), and its hand-off views |
| `make views` | the hand-off views of both levels, listed in [doc/integration.rst](doc/integration.rst), section 11 |
| `make model`, `make model-faults` | the two protocol models, and their broken variants, which must fail |
| `make checks-lane`, `make checks-top` | scan shift through every chain, four-state reset, the layout targets that signoff does not measure, and at the top the flat timing of both levels with its refusal test |
| `make feed-top`, `make feed-top-refuses` | the grid stage's supply feed points against those of the top's sign-off configuration, and a list with one point moved, which must fail |
| `make macros-top`, `make macros-top-refuses` | every SRAM of the top R0 or MY with its pin column midway between M5 tracks, and a top with one SRAM turned and one moved onto a track, which must fail |
| `make band-cuts`, `make band-cuts-refuses` | nets against free horizontal tracks at cut lines across the top's band, from the placed top or the layout that `BAND_CUTS_LAYOUT` names, with the router's congestion by layer, and the same run on layouts without the band, which must fail |
| `make signoff` | both levels from a clean checkout to GDS and views, sign-off and the own checks; `SIGNOFF_FLAGS="--record -j 6"` passes options to both sign-off runs (release_1.0) |

The build folder `build/` is made afresh from the committed files.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification with floorplan, clocking, power and hold plan
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): run table and records
