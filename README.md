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

![Top level after routing, pass 8](runs/vcp_top_layout.png)

**Release 1.2 (commit 134099a): both levels are signed off.** In a
clean-clone `make signoff` run of that commit ([runs/release_1.2.rst](runs/release_1.2.rst)),
the lane gives SIGNOFF PASS (27 checks) and the top SIGNOFF PASS (29
checks): setup and hold at every corner in both modes, static IR drop,
the gate-level runs, the mutants, routing, LVS, DRC, the timing audit and
the locked limits. The top's layout is pass 8
([runs/vcp_top_pass8.rst](runs/vcp_top_pass8.rst)): SLVT clock cells at
both levels, clk_core balanced across the levels at placement, keep-outs at
the band's pin corners and inverter copies in the retap ECO (setup +5.9 ps
at SS, hold +3.1 ps at worst). Every clock target of the top's targets
check passes at SS with derates and at FF, and the clk_core skew across
both levels is 95.6 ps. The release bars (`signoff run --release`) pass on the lane; on the top
they were run after the release on a rebuild of it and pass (30 checks,
[runs/flat_opensta.rst](runs/flat_opensta.rst), section 4).
The flat timing of both levels now runs in OpenSTA
([runs/flat_opensta.rst](runs/flat_opensta.rst)): setup and hold pass in
both modes at SS and FF (shift-mode hold +5.6 ps at SS, +2.3 ps at FF,
where the layout timer read -43.8 and -29.4 ps), and each SRAM's early
clock branch is held to a lead of 0 to 100 ps. The project's own checks
still miss the lane's utilization after routing (66.98%, three attempts)
and the scan_clk skew at the top, now measured: 235.6 ps over all
registers and 105.5 to 148.7 ps within each root's tree at SS with
derates, against 80 ps. The reset bound into the lanes is held by the
layout, not yet by the constraints. Every open item
is listed in [signoff/pending](signoff/pending) with its figure and cause.
The RTL is frozen at commit 8c932fe, and the outline with it
(specification, section 16); later RTL changes need a reason from a run
report, a review or a failing test.

## Targets and results

Each figure names the run record in [runs/](runs/) and the commit it comes
from. SRAM figures rest on the kit's typical-only views and are estimates.
Top figures come from the frozen RTL (8c932fe). Pass 8 is the layout of
the flow of commit b268b88, and the release run (release_1.2, commit
134099a) rebuilt it exactly.

| Target | Limit | Lane | Top |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, whole run, 27 checks (release_1.2, 134099a) | PASS, whole run, 29 checks (release_1.2, 134099a) |
| clk_core setup at SS | 0 ps slack | +25.2 ps (release_1.2) | +5.9 ps (release_1.2, pass 8) |
| Hold at SS, TT, FF | 0 ps slack | +5.8 ps (release_1.2) | met in both modes at every corner, +3.1 ps at worst (shift, FF; release_1.2) |
| Lane aspect, utilization | about 1.6:1, 62% | 1.61:1; 64.75% placed, 66.98% routed, a miss after three attempts (targets check, release_1.2) | |
| Top aspect, channels | about 2.5:1, at most 10 um | | 452.7 x 188.5 um (2.402:1), the frozen outline; 9.72 um (vcp_top_pass4) |
| SLVT share | at most 35% of cells | 2.52%, the clock cells (targets check, release_1.2) | 8.07% routed (targets check, release_1.2) |
| Hold buffers | 8% lane, 10% top of cell area | 1.96%: scan 1.16%, other 0.80% (targets check, release_1.2) | 5.38% routed: scan 1.69%, crossing 0.37%, macro 0.05%, other 3.28% (targets check, release_1.2) |
| Insertion delay | 600 ps clk_core and clk_sc, 420 ps clk_cfg | clk_sc 218.9 ps, clk_core 166.0 ps at SS with derates (targets check, release_1.2) | clk_core 466.2 ps, clk_cfg 338.5 ps, clk_scN 244.8 to 272.2 ps at SS with derates; 298.3, 212.7 and at most 169.2 ps at FF (targets check, release_1.2) |
| Skew | 100 ps clk_core, 80 ps others | clk_sc 47.5, clk_core 36.1, scan_clk 55.4 ps at SS with derates (targets check, release_1.2) | clk_core 95.7 ps among the top's registers and 95.6 ps across the levels at SS (66.9 ps at FF); clk_scN 51.8 to 66.9 ps; clk_cfg 44.9 ps (targets and flat checks, release_1.2); scan_clk 235.6 ps over all registers, 105.5 to 148.7 ps a root's tree, a miss (flat check in OpenSTA, flat_opensta) |
| Static IR drop | 1% lane, 2% top | 0.49% (release_1.2) | 1.63% VDD, 1.66% VSS at remap copy 0, with the lanes' current; fed where the chip's M8 straps, in rows 17.28 um apart, land on the M7 straps (release_1.2) |
| Routing, LVS | no violation | clean (release_1.2) | clean (release_1.2, pass 8) |
| Cells | about 19,000 a lane, 43,000 top logic (limits 38,000 and 86,000) | 18,650 synthesized (release_1.2) | 43,771 synthesized, 43,788 cells in the netlist of pass 8 (release_1.2) |
| Lane rate | 3 clk_sc cycles a triangle | 3.00 (lane bench workload) | |
| Top rates | 1 core cycle a triangle and an attribute beat | | 1.000 and 1.000 (top bench workload, 8c932fe) |
| DRC | no marker beyond a stock block's | 0 markers (release_1.2) | no marker in the 175 of 874 windows that the deck ran on (release_1.2) |

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the four tools named in [tools/README.rst](tools/README.rst)
with their versions and the step each runs, OpenROAD, OpenSTA (`sta`, for
the flat timing check), KLayout and Verilator.
`rumur` (a Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through signoff, the lane flow through placement with its floorplan and scan check, the equivalence proof, and early sign-off of both levels |
| `make place-lane`, `make gds-lane`, `make views-lane` | the lane through placement, to GDS, and its hand-off views |
| `make place-top`, `make gds-top`, `make views-top` | the top through detailed placement, to GDS (`TOP_ROUTE_SOURCE=14_detail_route_failed` takes a failed detailed route on, for a first sign-off), and its hand-off views |
| `make views` | the hand-off views of both levels, listed in [doc/integration.rst](doc/integration.rst), section 11 |
| `make model`, `make model-faults` | the two protocol models, and their broken variants, which must fail |
| `make checks-lane`, `make checks-top` | scan shift through every chain, four-state reset, the layout targets that signoff does not measure, and at the top the flat timing of both levels in OpenSTA with its refusal test (about 22 minutes and 19 GB, four sessions side by side; flat_opensta) |
| `make feed-top`, `make feed-top-refuses` | the grid stage's supply feed points against those of the top's sign-off configuration, and a list with one point moved, which must fail |
| `make macros-top`, `make macros-top-refuses` | every SRAM of the top R0 or MY with its pin column midway between M5 tracks, and a top with one SRAM turned and one moved onto a track, which must fail |
| `make band-cuts`, `make band-cuts-refuses` | nets against free horizontal tracks at cut lines across the top's band, from the placed top or the layout that `BAND_CUTS_LAYOUT` names, with the router's congestion by layer, and the same run on layouts without the band, which must fail |
| `make signoff` | both levels from a clean checkout to GDS and views, sign-off and the own checks; `SIGNOFF_FLAGS="--record -j 6"` passes options to both sign-off runs (release_1.2, 92 min on 15 cores; the flat check in OpenSTA has since made `checks-top` 23 min in place of 2.5, flat_opensta) |

The build folder `build/` is made afresh from the committed files.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification with floorplan, clocking, power and hold plan
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): run table and records
