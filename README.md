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

![Top level after routing, pass 21](runs/vcp_top_layout.png)

## Targets and results

Each figure names the run record in [runs/](runs/) that gives it. Lane
figures come from the lane rebuilt in an empty build folder, whose whole
sign-off passes with the slacks of release 1.2. Top figures come from pass
21 ([runs/vcp_top_pass20.rst](runs/vcp_top_pass20.rst)), the layout of the
RTL on main, whose vertex blocks are written burst by burst, its whole
sign-off ([runs/signoff_vcp_top_pass21.txt](runs/signoff_vcp_top_pass21.txt))
and the own checks on it. SRAM figures rest on the kit's typical-only views
and are estimates.

| Target | Limit | Lane | Top |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, whole run, 27 checks (signoff_vcp_lane) | PASS, whole run, 29 checks, the lane's run beside it (signoff_vcp_top_pass21) |
| clk_core setup at SS | 0 ps slack | +25.2 ps (release_1.2) | +2.2 ps in sign-off, +10.6 ps flat across both levels (vcp_top_pass20, flat check) |
| Hold at SS, TT, FF | 0 ps slack | +5.8 ps (release_1.2) | met in both modes at every corner, +3.9 ps at worst (sign-off) |
| Lane aspect, utilization | about 1.6:1, 62% | 1.61:1; 64.75% placed, 66.98% routed, a miss after three attempts (targets check, release_1.2) | |
| Top aspect, channels | about 2.5:1, at most 10 um | | 452.7 x 188.5 um (2.402:1), the frozen outline; 9.72 um (vcp_top_pass4) |
| SLVT share | at most 35% of cells | 2.52%, the clock cells (targets check, release_1.2) | 8.95% (targets check) |
| Hold buffers | 8% lane, 10% top of cell area | 1.96% (targets check, release_1.2) | 4.38% (targets check) |
| Insertion delay | 600 ps clk_core and clk_sc, 420 ps clk_cfg | clk_sc 218.9 ps, clk_core 166.0 ps at SS with derates (release_1.2) | clk_core 459.9 ps across both levels, clk_scN 256.0 to 266.4 ps, clk_cfg 337.8 ps, at SS with derates (targets and flat checks) |
| Skew | 100 ps clk_core, 80 ps others | clk_sc 47.5, clk_core 36.1, scan_clk 55.4 ps at SS with derates (release_1.2) | clk_core 102.6 ps among the top's registers and 111.7 ps across both levels, a listed miss (72.7 ps at FF), the SRAM clock pins 51.7 to 77.3 ps ahead of the latest register; clk_scN 45.7 to 55.1 ps; clk_cfg 46.0 ps; scan_clk 229.3 ps over all registers, a listed miss (targets and flat checks) |
| Static IR drop | 1% lane, 2% top | 0.49% (release_1.2) | 1.64% VDD, 1.67% VSS, with the lanes' current (sign-off); power 136.7 mW with the lanes |
| Routing, LVS | no violation | clean (release_1.2) | clean (sign-off) |
| Cells | about 19,000 a lane, 43,000 top logic (limits 38,000 and 86,000) | 18,650 synthesized | 50,617 synthesized |
| Lane rate | 3 clk_sc cycles a triangle | 3.00 (lane bench workload) | |
| Top rates | 1 core cycle a triangle and an attribute beat | | 1.000 cycles a triangle on a sustained indexed mesh and 1.000 write-channel cycles an attribute beat on a sustained list at B = 4; both strips and the list at B = 1 at their write bounds; each with IDLE_LIMIT 0 and at its reset value 0x100, with attribute beats returned within 36 cycles (top bench workload in the sign-off, doc/spec.rst section 8) |
| DRC | no marker beyond a stock block's | 0 markers (release_1.2) | no marker in the 175 of 874 windows that the deck ran on (sign-off) |

Every open item is listed in [signoff/pending](signoff/pending) with its
figure and cause. `make signoff` builds and signs off both levels in one
build folder.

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
| `make checks-lane`, `make checks-top` | scan shift through every chain, four-state reset, the layout targets that signoff does not measure, and at the top the flat timing of both levels in OpenSTA, clk_core and every clk_scN from the top pin to the lanes' registers, with its refusal test (about 25 minutes, four sessions side by side; flat_opensta) |
| `make feed-top`, `make feed-top-refuses` | the grid stage's supply feed points against those of the top's sign-off configuration, and a list with one point moved, which must fail |
| `make macros-top`, `make macros-top-refuses` | every SRAM of the top R0 or MY with its pin column midway between M5 tracks, and a top with one SRAM turned and one moved onto a track, which must fail |
| `make band-cuts`, `make band-cuts-refuses` | nets against free horizontal tracks at cut lines across the top's band, from the placed top or the layout that `BAND_CUTS_LAYOUT` names, with the router's congestion by layer, and the same run on layouts without the band, which must fail |
| `make signoff` | both levels from a clean checkout to GDS and views, sign-off and the own checks; `SIGNOFF_FLAGS="--record -j 6"` passes options to both sign-off runs (the top's whole sign-off took 81 min at -j 6 on 15 cores, and `checks-top` 20 min, pass 21) |

The build folder `build/` is made afresh from the committed files.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification with floorplan, clocking, power and hold plan
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): run table and records
