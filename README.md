# Codroipo-DSC

Codroipo-DSC is the displaced-shell culler of a ray-tracing GPU. It sits between
the ray scheduler and the intersection units, takes a group of up to 64 rays and
a stream of displaced base triangles, walks each triangle's min-max displacement
pyramid, culls the subtriangle prisms against the group's interval frustum, tests
every surviving leaf prism exactly against each ray, and sends out a 32-bit prism
ID with a 64-bit ray mask for every leaf that some ray may hit. All rounding is
outward, so the result is conservative and bit-exact against the reference model.

It is hardened on ASAP7 at 1.0625 GHz (941 ps, SS, 0.63 V, 100 C) as two levels:
`dsc_tile`, placed eight times, and `dsc_top`, which holds the feeders, the six
SRAMs and the tiles.

![Placed top: SRAM columns and feeders on the west, tiles in two rows of four, output buffer (red, east) and tile-bus bank (red, spine's west end)](doc/images/dsc_top_placed.png)

The picture is the placed top of run 12 in the run table, drawn by
`flow/picture.py` (`make pictures`).

**Not signed off.** Both levels are placed at the real clock. Clock trees,
routing, GDS and the whole sign-off are not done yet.

## Targets and results

The placement figures come from the RTL of commit e8c9064 with the flow
settings committed in cda0b38, and the testbench figures from commit 025970c.

| Target | Specification | Measured | From |
|---|---|---|---|
| Clock, setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | tile -9.1 ps, top +57.9 ps (placed, ideal clocks, after setup repair) | run table, runs 7 and 12 |
| Prism rate into the culler | one prism per cycle | `prism_interval_cycles` 1.009 (offered cycles per accepted prism), but the culler was offered a prism in only 65% of the cycles of that window | bench workload run |
| Survivor interval | at most 8 cycles | `survivor_interval_cycles` 4.066 (two testers per tile) | bench survivors run |
| Tile size | about 21,000 cells (limit 42,000) | 19,383 synthesized, 20,468 placed | run 7 |
| Top size | about 17,000 cells (limit 34,000) | 27,786 synthesized, 32,616 placed | run 12 |
| Tile utilization | 58% on the routed tile | 52% placed | run 7 |
| Spine routing | no overflow | 0 in the spine, 13 in total | run 12 |
| SLVT cells | at most 25% per level | 0% (no SLVT cell is used) | `make check-slvt` |
| Flops behind clock gates | at least 90% | tile 99.9% | `make check-clock-gates` |
| Stall hold | every pipeline register holds within 4 cycles | passes on the stall_toggle run | `scripts/stall_hold_check.py` |
| Four-state reset | no control output unknown after reset | passes at the minimum reset length | `make check-four-state` |
| Idle power | at most 15% of full load | not measured on the final netlist | open |
| Clock skew | 100 ps across the hierarchy | not measured (no clock tree yet) | open |
| Static IR drop | 3% per rail (1% tile, 2% top) | not measured | open |
| Timing at the fast corner, hold, extracted parasitics | no negative slack | not measured | open |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off lock check, the model's self-check, a check that the
committed cases are what the generator writes, the testbench with coverage and
mutants (`signoff run signoff/dsc_top.toml --only lock,design,bench,coverage,mutants`),
the four-state reset check, the tile through placement with its equivalence
proof, the early sign-off of both levels, the floorplan rules, the top's
synthesis, and the SLVT and clock-gate shares. The last line counts the steps
that passed and failed.

Other targets: `make cases` (regenerate `tests/cases/`), `make place-tile`,
`make place-top`, `make route-top` (global route), `make pictures`,
`make -f tools/sim.mk bench` (all testbench runs in the simulator),
`make docs`.

Required tools: the `signoff` command is the project's sign-off and must be
installed. Synthesis, the router, the simulator and the equivalence checker are
named only in `tools/`; `tools/README.rst` gives their versions and which one
runs each step. OpenROAD-flow-scripts is expected in `$FLOW_HOME` with the
ASAP7 platform. `build/` holds every result and may be a link to another disk.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the model of the one SRAM whose kit view is empty |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench, cell and SRAM models for simulation, unit testbenches in `tb/unit/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow settings and hooks by level |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a tool |

## Open items

Mutants that the testbench does not catch (sign-off's draw, the last function
run), each listed because no better test has caught it yet:

| Mutant | Why no port test sees it |
|---|---|
| tile 3, tester 0, `out_valid` stuck at 1; tile 3 `partial_valid` reset value and stuck value; tile 2 `compare_valid` reset value; tile 5 `hit_valid[0]` in `mask_valid` | every tile is the same hardened block, and the top reads the mask valid of tile 0 only, so the valid logic of tiles 1 to 7 drives nothing outside its tile |
| walker, `loaded_padded[read_slot]` stuck at 1 in the root clock gate's enable | changes only when the walker's clock runs, which the function does not depend on; the proof of this was not decided in sign-off's time |
| output, bit 1 of the returned credit count | blocks a read only with three or more candidates in flight toward the output buffer; a probe in a copy of the testbench saw at most two in every run, because mask merge and the transport are held together with the output by a stall |

The pending list in `signoff/pending` holds what fails with its reason. Beyond
it, clock trees, routing, GDS, abstracts from routed tiles and the whole
sign-off of both levels are still to be done, and with them skew, IR drop,
idle power, DRC and LVS.
