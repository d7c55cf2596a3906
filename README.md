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

![Top level after detailed placement](runs/vcp_top_placed.png)

**Status: not signed off.** The lane has reached GDS and passes every layout,
timing and deck check of the sign-off; its function checks are open. The top
is placed and not yet routed. Every open item is listed in
[signoff/pending](signoff/pending).

## Targets and results

Each figure names the run record in [runs/](runs/) and the commit it comes
from. SRAM figures rest on the kit's typical-only views and are estimates.

| Target | Limit | Lane | Top |
|---|---|---|---|
| clk_core setup at SS | 0 ps slack | +15.3 ps after routing (vcp_lane_pass1, f2a8212) | -74 ps placed, ideal clocks (vcp_top_place1, 0be6134) |
| clk_sc setup at SS | 0 ps slack | included above | +151 ps placed (vcp_top_place1) |
| Hold at SS, TT, FF | 0 ps slack | +6.2 ps worst, FF shift (vcp_lane_pass1) | not run |
| Lane aspect, utilization | about 1.6:1, 62% | 1.59:1; 64.6% placed, 69.3% routed (vcp_lane_pass1) | |
| Top aspect, channels | about 2.5:1, at most 10 um | | 420.3 x 172.8 um (2.43:1), 9.72 um (vcp_top_place1) |
| SLVT share | at most 35% of cells | 0.8% (vcp_lane_pass1) | not measured |
| Hold buffers | 8% lane, 10% top of cell area | 4.6% (vcp_lane_pass1) | not run |
| Insertion delay | 600 ps clk_core and clk_sc, 420 ps clk_cfg | clk_sc 309 ps, clk_core 239 ps at SS (vcp_lane_pass1) | not run |
| Skew | 100 ps clk_core, 80 ps others | clk_sc 46, clk_core 39, scan_clk 57 ps (89 ps with derates, open) | not run |
| Static IR drop | 1% lane, 2% top | not yet run | not run |
| Cells | about 24,000 a lane, 16,000 top logic | 19,117 synthesized (lane_sizing) | 44,307 synthesized (vcp_top_place1) |
| Lane rate | 3 clk_sc cycles a triangle | 3.00 (lane bench workload) | |
| Top rates | 1 core cycle a triangle and an attribute beat | | 1.29 and 1.80 (top bench workload, failing) |
| DRC, LVS | no marker beyond a stock block's | 0 markers, LVS clean (vcp_lane_pass1) | not run |

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the four tools named in [tools/README.rst](tools/README.rst)
with their versions and the step each runs, OpenROAD, KLayout and Verilator.
`rumur` (a Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through signoff, the lane flow through placement with its floorplan and scan check, the equivalence proof, and early sign-off of both levels |
| `make place-lane`, `make gds-lane`, `make views-lane` | the lane through placement, to GDS, and its LEF and Liberty views |
| `make place-top` | the top through detailed placement |
| `make model`, `make model-faults` | the two protocol models, and their broken variants, which must fail |
| `make checks-lane` | scan shift through every chain, four-state reset, and the layout targets that signoff does not measure |

The build folder `build/` is made afresh from the committed files.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification with floorplan, clocking, power and hold plan
- [doc/interface.rst](doc/interface.rst): ports, registers and visible behaviour
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): run table and records
