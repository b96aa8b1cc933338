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

![Routed top: SRAM columns and feeders on the west, eight tiles in two rows of four, the spine between them](doc/images/dsc_top_routed.png)

The picture is the routed top's GDS, drawn by `flow/picture_layout.py`
(`make final-pictures`); `doc/images/dsc_tile_routed.png` shows one tile.

**Status.** Both levels are routed to GDS and signed off whole. The tile gives
SIGNOFF PASS. The top gives SIGNOFF OPEN: every check passes but the prism
interval goal (1.009 cycles against at most 1.0), which stands in
`signoff/pending` with its cause. The design is therefore not signed off.
The RTL is frozen at commit 060442c.

## Targets and results

The sign-off figures come from `signoff run --record` on the RTL of commit
060442c with the flow of commit 89b0d3f (`runs/signoff.csv`, and the excerpts
`runs/signoff_dsc_tile.txt` and `runs/signoff_dsc_top.txt`). The project's own
checks ran on the same final netlists.

| Target | Specification | Tile | Top | From |
|---|---|---|---|---|
| Setup slack, SS, extracted, 5% OCV | at least 0 at 941 ps | +4.9 ps | +34.3 ps | sign-off |
| Hold slack, worst corner | at least 0 | +12.0 ps (FF) | +14.6 ps (FF, shift mode) | sign-off |
| Scan shift at 100 MHz | met | setup +7.0 ns | met | sign-off, shift mode |
| Clock skew across the hierarchy | at most 100 ps | 14 ps in the tile | 45 ps over every register of both levels | flat timing check |
| Flat timing (both levels together) | no negative slack | | setup +7.4 ps, hold +12.3 ps | flat timing check |
| Static IR drop | 1% tile, 2% top | 0.18% | 1.12% | sign-off (top fed over its M9 pins: see open items) |
| Cells (limit) | 21,000 (42,000) and 17,000 (34,000) | 19,383 synthesized, 23,129 placed | 27,741 synthesized, 51,817 placed (182,771 with the tiles) | sign-off |
| Utilization | tile 58% | 56.6% | 77.5% (die 455 x 207 um) | sign-off |
| SLVT cells | at most 25% per level | 0% | 0% | SLVT check |
| Flops behind clock gates | at least 90% | 99.95% (4,409 of 4,411) | 99.37% (8,241 of 8,293) | gated-flop check |
| Idle power | at most 15% of full load | | 5.58% (2.72 mW against 48.7 mW of standard cells) | idle-power check (record in `runs/idle_power.rst`) |
| Prism rate into the culler | one per cycle (figure at most 1.0) | | 1.009 (open) | testbench workload run |
| Survivor interval | at most 8 cycles | | 4.066 | testbench survivors run |
| Stall hold | every pipeline register holds within 4 cycles | | passes | stall-hold check |
| Four-state reset | no control output unknown after reset | | passes | four-state reset check |
| Scan chains | every chain shifts | 2 chains of 2,205 or 2,206 | 4 own chains of 2,073 | scan shift check |
| DRC, LVS | clean | 0, pass | 0, pass | sign-off |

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

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command on the tile and then on the top, and runs the project's own
checks on the final netlists (four-state reset, stall hold, SLVT share, gated
flops, scan shift, flat timing and skew, idle power, floorplan rules). It runs
outside CI. `make handoff` writes the hand-off views of both levels into
`build/handoff/` from the routed databases: GDS, LEF, netlist, Liberty and
SPEF at the slow, typical and fast corners, and an SDC for each mode with the
port budgets as numbers. It reads each LEF back and checks its pin edges and
supply layer, and writes a manifest of every file with its size, checksum and
commit. It fails when a view is missing or empty. Other targets: `make cases` (regenerate `tests/cases/`),
`make place-tile`, `make final-tile`, `make final-top`, `make final-pictures`,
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

The top's prism interval goal is open (`signoff/pending`): the culler
refuses about 0.9% of the prisms offered to it in the workload run, while
leaves survive faster than the tiles take them and its output queue and the
broadcast queue are full. In the same window the culler was offered a prism
in only 65% of the cycles, so the walker, not the culler, sets the prism rate
on that workload.

Idle power was measured on the final netlists from the idle run and a
1,000 ns window in the middle of the workload run's steady part, not the whole
29 us window, so the full-load figure is a sample. The gate-level runs start
every flop and latch from a random value (one seed), because the clock-gate
latches would otherwise stay unknown.

The top's static IR drop is fed over every M9 pin shape of its grid, since
the configuration names no bump positions, so that figure is optimistic.

Mutants that the testbench does not catch, each listed because no test at the
ports can reach it, as far as we could find:

| Level | Mutant | Why no port test sees it |
|---|---|---|
| top | tile 3, tester 0, `out_valid` stuck at 1; tile 3 `partial_valid` reset value and stuck value; tile 2 `compare_valid` reset value; tile 5 `hit_valid[0]` in `mask_valid` | every tile is the same hardened block, and the top reads the mask valid of tile 0 only, so the valid logic of tiles 1 to 7 drives nothing outside its tile |
| top | walker, `loaded_padded[read_slot]` stuck at 1 in the root clock gate's enable | changes only when the walker's clock runs, which the function does not depend on; sign-off's proof of this did not finish in its time |
| top | output, bit 1 of the returned credit count | blocks a read only with three or more candidates in flight toward the output buffer; a probe in a copy of the testbench saw at most two in every run |
| tile | the root gate's clock inverted; `compare_valid` in the gate enable and its reset value; `capture_valid`'s reset | clocking and a valid in the first cycle after reset that the next prism pushes out of the mask; only timing or a four-state run could show them |

The SRAM cells in the top's GDS are empty, because the kit has no layout for
its SRAMs.

The top's placed count (51,817 cells) is over its planned 34,000, which the
limits hold the synthesized netlist to (27,741 cells): the clock tree and
about 10,000 hold buffers came after synthesis.

Weaknesses that remain: the tile's setup margin is 4.9 ps, on the root clock
gate's test enable, whose budget in the functional mode is the common 600 ps
of `scan_en`; the top's hold repair added about 10,000 buffers, mostly on scan
links; and the output buffer's four words are never used beyond one in the
testbench's runs.
