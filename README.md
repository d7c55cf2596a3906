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

![Top level after routing, pass 5r](runs/vcp_top_layout.png)

**Status: not signed off.** The RTL is frozen at commit 8c932fe, and the
outline with it (specification, section 16). The lane gives SIGNOFF PASS in
a whole run. The top routes clean on the frozen RTL, and on its latest
layout (pass 5r) sign-off meets setup and hold at every corner in both
modes, with routing, LVS, equivalence and the electrical checks passing. Its
last whole sign-off (pass 5e, which differs from 5r by the setup ECO and
one hold buffer) passes 25 checks, the timing audit (clocks, sdc,
constrained, exceptions) among them, and leaves open static IR drop (5.05%
in the band against 2%) and the gate-level runs from one random start
(lite_phase, a bench or power-on question not yet decided). The clock
targets (insertion of clk_core and clk_cfg, skew of clk_core and of seven
link slices) are missed at SS, and the flat timing check across the levels
fails on rst_core_n into lane 4's reset synchronizers. Figures, causes and
trials are in [runs/vcp_top_pass5.rst](runs/vcp_top_pass5.rst), and every
open item is listed in [signoff/pending](signoff/pending). Release 1.0 has
not been made. Later RTL changes need a reason from a run report, a review
or a failing test.

## Targets and results

Each figure names the run record in [runs/](runs/) and the commit it comes
from. SRAM figures rest on the kit's typical-only views and are estimates.
Top figures come from the frozen RTL (8c932fe): pass 5 is the layout of the
flow of commit 0fcc584 (rebuilt unchanged at 67bb7d4), pass 5e pass 5 with
the shift-hold ECO (flow 4a8c697), and pass 5r the layout of the flow of
commit 783ebfb, with the setup ECO ahead of the shift-hold ECO.

| Target | Limit | Lane | Top |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, whole run (signoff_vcp_lane, c2f8e09; again on this machine at 73f6a72 and on pass 5r's build) | FAIL whole on pass 5e: 25 passed, gatesim and ir open, levels failed for want of the lane's run in that build folder; pass 5r: slack, electrical, routing, lvs, equiv, levels pass (signoff_vcp_top_pass5) |
| clk_core setup at SS | 0 ps slack | +19.2 ps (signoff_vcp_lane) | +5.2 ps (pass 5r); -11.9 ps at 6 endpoints on pass 5 and 5e |
| Hold at SS, TT, FF | 0 ps slack | +5.6 ps (signoff_vcp_lane) | met in both modes at every corner, +2.7 ps at worst (shift, FF, pass 5r); pass 5 missed shift-mode hold by 8.5 ps at FF on 100 held inputs into link slice 3 |
| Lane aspect, utilization | about 1.6:1, 62% | 1.59:1; 64.75% placed, 69.25% routed, a miss (targets check, lane layout of pass 4's build) | |
| Top aspect, channels | about 2.5:1, at most 10 um | | 452.7 x 188.5 um (2.402:1), the frozen outline; 9.72 um (vcp_top_pass4) |
| SLVT share | at most 35% of cells | 0.8% (vcp_lane_pass1) | 6.84% routed (targets check, pass 5r) |
| Hold buffers | 8% lane, 10% top of cell area | 4.49%: scan 2.83%, other 1.66% (targets check, lane layout) | 9.46% routed: scan 3.28%, crossing 0.53%, macro 0%, other 5.65% (targets check, pass 5r) |
| Insertion delay | 600 ps clk_core and clk_sc, 420 ps clk_cfg | clk_sc 309 ps, clk_core 239 ps at SS (vcp_lane_pass1) | clk_core 624.2 ps, clk_cfg 521.5 ps, clk_scN at most 394.6 ps at SS with derates; all met at FF (targets check, pass 5r) |
| Skew | 100 ps clk_core, 80 ps others | clk_sc 46, clk_core 39 ps (vcp_lane_pass1); scan_clk 71.7 ps with derates (targets check) | clk_core 119.6 ps among the top's registers and 161.6 ps across the levels at SS; clk_scN 73.6 to 101.6 ps, seven of eight over; clk_cfg 67.7 ps; all met at FF (targets and flat checks, pass 5r) |
| Static IR drop | 1% lane, 2% top | within 1% (signoff_vcp_lane) | 5.05% VDD and 5.01% VSS at remap copy 2 in the band (pass 5 and 5e, signoff_vcp_top_pass5); the edge strips no longer lead (10.9% in pass 4) |
| Routing, LVS | no violation | clean (signoff_vcp_lane) | clean on pass 5, 5e and 5r (signoff_vcp_top_pass5) |
| Cells | about 19,000 a lane, 43,000 top logic (limits 38,000 and 86,000) | 18,650 synthesized (signoff_vcp_lane) | 43,120 synthesized (8c932fe) |
| Lane rate | 3 clk_sc cycles a triangle | 3.00 (lane bench workload) | |
| Top rates | 1 core cycle a triangle and an attribute beat | | 1.000 and 1.000 (top bench workload, 8c932fe) |
| DRC | no marker beyond a stock block's | 0 markers (signoff_vcp_lane) | no marker in the 175 of 874 windows that the deck ran on (pass 5 and 5e, signoff_vcp_top_pass5) |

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
| `make macros-top`, `make macros-top-refuses` | every SRAM of the top R0 or MY with its pin column midway between M5 tracks, and a top with one SRAM turned and one moved onto a track, which must fail |
| `make band-cuts`, `make band-cuts-refuses` | nets against free horizontal tracks at cut lines across the top's band, from the placed top or the layout that `BAND_CUTS_LAYOUT` names, with the router's congestion by layer, and the same run on layouts without the band, which must fail |
| `make signoff` | both levels from a clean checkout to GDS and views, sign-off and the own checks |

The build folder `build/` is made afresh from the committed files.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification with floorplan, clocking, power and hold plan
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): run table and records
