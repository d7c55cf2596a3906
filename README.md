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

![Top level after routing, pass 9](runs/vcp_top_layout.png)

**Release 1.2 (commit 134099a) is the last state of both levels that is
signed off** ([runs/release_1.2.rst](runs/release_1.2.rst): the lane
SIGNOFF PASS with 27 checks, the top SIGNOFF PASS with 29, on the RTL of
commit 8c932fe). The top's RTL has since been repaired and laid out again,
and that layout is not signed off.

The repairs come from failing runs of the top testbench (specification,
section 16). A window whose primitive blocks all waited for its open vertex
block hung, so the idle flush no longer waits for a record that has no
room, a stall close ends the window after 1024 cycles in which nothing
moved, and 16 primitive blocks may start early (interface datasheet,
sections 6.3 and 6.6). rst_cfg_n alone keeps the datapath's copies of the
configuration (section 2.1), and a lane whose shader clock stopped in reset
no longer holds HALTED against RESTART (section 2.2). The workload run now
measures the sustained rate of each stream of section 6.9 over every cycle
of steady traffic, which showed the old figures of 1.000 to rest on too
little. The primitive reader, the landing of attribute beats and the
allocation queue were reworked, which took the rates from 0.840 to 0.995
triangles a cycle on the indexed mesh and from 0.867 to 0.969 attribute
beats a cycle at B = 4. On that RTL (commit b2da584) every stream fell
0.2 to 1.1% short of its bound.

Two later top RTL changes are not laid out yet. The vertex block buffers
are spread over both macros by slot parity, so a block lands alongside the
drain of the block before it (specification, section 6.4): both strips now
meet their write bounds, the list at B = 1 reads 0.3063 against 0.3074,
and core_cycles_per_attribute_beat 1.001 (1.011 before); the mesh is
unchanged at 1.006 cycles a triangle (commit 5d90570). A write response's
error now reaches ERROR_COUNT.AXI through a register, off the pb_bvalid
input path that missed setup (commit 650b44b). Two layouts of that RTL
(passes 10 and 10b, [runs/vcp_top_pass10.rst](runs/vcp_top_pass10.rst))
stopped at the detailed route with about 300 markers at the remap copies
and the vertex block macros' pin faces, so pass 9 below remains the top's
latest layout and describes commit b2da584, not the RTL on main.

The lane's RTL did not change; its layout was rebuilt and passes its whole
sign-off again (28 checks). The top's new layout is pass 9
([runs/vcp_top_pass9.rst](runs/vcp_top_pass9.rst)) on the RTL of commit
b2da584. Its sign-off ([runs/signoff_vcp_top_pass9.txt](runs/signoff_vcp_top_pass9.txt))
passes routing, LVS, DRC, equivalence, the timing audit, electrical rules,
static IR drop (1.64% and 1.67%) and, with the final bench, the bench,
coverage, mutant and gate-level checks; it misses setup by 0.6 ps at one
input path at SS and the rate goals, and its figure record is that of
release 1.2. The whole run was made with an earlier bench whose workload
run failed on the rates, which stopped its power, IR, coverage and mutant
checks; those ran again with the final bench and pass.
From the top pin across both levels, every clk_scN reaches its registers
in 256.4 to 272.8 ps with 47.4 to 57.1 ps of skew at SS with derates
(limits 600 and 80 ps). The clk_core skew across both levels is 112.8 ps
(100.6 ps among the top's own registers) against 100 ps, a miss of the new
layout, and scan_clk still misses its 80 ps. Every open item is listed in
[signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

Each figure names the run record in [runs/](runs/) and the commit it comes
from. SRAM figures rest on the kit's typical-only views and are estimates.
Lane figures are those of release 1.2, whose layout the lane's rebuild
repeated (its sign-off this time gave the same slacks). Top figures are
those of pass 9, the layout of the repaired RTL (commit b2da584), except
the sign-off row's second part.

| Target | Limit | Lane | Top |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, whole run, 28 checks (rebuilt layout of release 1.2, vcp_top_pass9) | not signed off: setup -0.6 ps at one end, the rate goals and the stale figure record fail, every other check passes (vcp_top_pass9, section 5); release 1.2 (RTL 8c932fe) PASS, 29 checks |
| clk_core setup at SS | 0 ps slack | +25.2 ps (release_1.2) | -0.6 ps at one end, pb_bvalid into ERROR_COUNT.AXI, in sign-off; +12.0 ps in the layout timer, +11.9 ps flat (vcp_top_pass9) |
| Hold at SS, TT, FF | 0 ps slack | +5.8 ps (release_1.2) | met in both modes at every corner, +3.0 ps at worst (shift, FF; sign-off of pass 9) |
| Lane aspect, utilization | about 1.6:1, 62% | 1.61:1; 64.75% placed, 66.98% routed, a miss after three attempts (targets check, release_1.2) | |
| Top aspect, channels | about 2.5:1, at most 10 um | | 452.7 x 188.5 um (2.402:1), the frozen outline; 9.72 um (vcp_top_pass4) |
| SLVT share | at most 35% of cells | 2.52%, the clock cells (targets check, release_1.2) | 7.13% (targets check, vcp_top_pass9) |
| Hold buffers | 8% lane, 10% top of cell area | 1.96%: scan 1.16%, other 0.80% (targets check, release_1.2) | 6.16% (targets check, vcp_top_pass9) |
| Insertion delay | 600 ps clk_core and clk_sc, 420 ps clk_cfg | clk_sc 218.9 ps, clk_core 166.0 ps at SS with derates (targets check, release_1.2) | clk_core 488.1 ps, clk_cfg 394.0 ps; clk_scN 256.4 to 272.8 ps across both levels; at SS with derates; 314.9, 236.6 and at most 170.2 ps at FF (targets and flat checks, vcp_top_pass9) |
| Skew | 100 ps clk_core, 80 ps others | clk_sc 47.5, clk_core 36.1, scan_clk 55.4 ps at SS with derates (targets check, release_1.2) | clk_core 100.6 ps among the top's registers and 112.8 ps across the levels at SS, misses (72.7 and 78.0 ps at FF); clk_scN 47.4 to 57.1 ps across both levels; clk_cfg 51.4 ps; scan_clk 189.2 ps over all registers, a miss (targets and flat checks, vcp_top_pass9) |
| Static IR drop | 1% lane, 2% top | 0.49% (release_1.2) | 1.64% VDD, 1.67% VSS, with the lanes' current, fed as on release 1.2 (sign-off of pass 9, vcp_top_pass9) |
| Routing, LVS | no violation | clean (release_1.2) | clean (sign-off of pass 9) |
| Cells | about 19,000 a lane, 43,000 top logic (limits 38,000 and 86,000) | 18,650 synthesized (release_1.2) | 47,580 synthesized (vcp_top_pass9) |
| Lane rate | 3 clk_sc cycles a triangle | 3.00 (lane bench workload) | |
| Top rates | 1 core cycle a triangle and an attribute beat | | 1.006 cycles a triangle on a sustained indexed mesh and 1.001 write-channel cycles a beat on a sustained list at B = 4, both misses; both strips at their write bounds, the list at B = 1 at 99.7% of its bound (top bench workload through signoff --only, commit 650b44b, not laid out; vcp_top_pass10, section 3); on pass 9's RTL b2da584, 1.006 and 1.011 |
| DRC | no marker beyond a stock block's | 0 markers (release_1.2) | no marker in the 175 of 874 windows that the deck ran on (sign-off of pass 9) |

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
| `make checks-lane`, `make checks-top` | scan shift through every chain, four-state reset, the layout targets that signoff does not measure, and at the top the flat timing of both levels in OpenSTA, clk_core and every clk_scN from the top pin to the lanes' registers, with its refusal test (about 33 minutes and 19 GB, four sessions side by side; flat_opensta, vcp_top_pass9) |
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
