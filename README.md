# Beguine-PUCCH

Beguine-PUCCH is a 5G NR PUCCH format 2 and 3 UCI decoder with four-antenna spatial combining. It
applies the channel estimator's MMSE-IRC weights, undoes format 3's transform precoding, descrambles
to 6-bit QPSK LLRs, recovers the mother code of each code block and decodes it with an RM(32,K)
decoder or a CRC-aided list-8 polar decoder. It is hardened as one flat ASAP7 block,
`pucch_decoder`, at 900 MHz, with nine SRAM macros in an L-shaped outline.

![Placed design](doc/images/placed.png)

The picture is the placed database of the sixteenth pass (run `flow-pass16`,
`runs/flow-pass16.rst`), drawn by `make placed-image`: the L with the estimator's notch at the top
right, the channel buffers on the west edge, the history memory in the north-east corner of the
upper arm against the notch, the four LLR memories along the south edge with their 30 um pin
channels, and the partial-sum pair against the east edge. The routed picture in
`doc/images/routed.png` (`make routed-image`) is still that of the fifteenth pass, in its larger
outline with the history memory on the south edge; the sixteenth pass has not been routed in detail.

## Status

The design is **not signed off**. The last routed pass is the fifteenth (`runs/flow-pass15-route.rst`),
on the RTL of commit `f4d27d3`: each LLR memory holds a quarter of every path's word, and the
output event counters take their carries from registered byte flags (`runs/flow-pass14.rst`).

- Its global route overflowed 29 times before repair, against over 1,000 on the eleventh pass.
- The repairs at global route, resumed from the database before them, took setup from -446.0 ps
  to -70.2 ps (TNS -1.59 ns) and hold to +10.0 ps, measured on incremental routes. Those routes
  were made in a new session and saw none of the other nets' demand. Routed again as a whole, the
  same netlist overflows 37 times and reads -270.1 ps, TNS -62.8 ns, hold -26.9 ps: in the lanes'
  band the routes detour, and the repairs had been made against routes that the full route does
  not keep.
- Detailed routing of that database left 23 violations after the stage's rounds (four of them
  shorts), against 2,679 on the eleventh pass.
- Clock leaf nets that span a memory detour round it; the tree stage now cuts its gate clone
  groups at a memory between their members (12 such groups on this pass's placement, none after).
  No pass has been built with that change yet.

The sign-off command ran on the routed fifteenth pass in four groups side by side (run
`signoff-pass15`), since the whole run had taken three hours on the eleventh. Passed: size,
structure, design, equiv, crossings, placement, grid, parasitics, power and corners. Open under their
pending rows: slack (func setup -345.0 ps at SS, -103.2 ps at TT, met at FF; hold -26.5 to -39.1 ps;
shift setup met), electrical (2,476 slew pins at SS), lvs (3 shorts, every other item passing) and
routing (4 shorts). The drop (ir), clocks, sdc, constrained, exceptions, macros, the gate-level
bench, the DRC deck and the second routing run had not reported after about an hour and were
stopped unfinished so that the work could land; `rtl`, `bench`, `coverage` and `mutants` were not
run on this pass (the RTL is that of `bench-clear-sweep-mutants`). The project's own
checks on the routed database: floorplan and scan targets pass (SLVT 10.8%), scan shift passes
through all 16 chains, the four-state reset check passes, and the clock-tree check fails on the
routed clock (insertion 656.9 ps, skew 221 ps).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Polar throughput, N = 1,024, A = 500 | at most 4,600 cycles | 4,090 cycles | `rtl-timing-merge` (bench `+test=workload`, DECODE_CYCLES register) |
| RM throughput | at most 64 cycles | 45 cycles | `rtl-timing-merge` |
| Bench runs, pass and time | all pass, under 40 s together | 14 items pass; 39.5 s on this commit's bench at a load of 3 to 9, 41 s beside a global route (open) | `bench-clear-sweep`, `bench-clear-sweep-mutants`, `tb/README.rst` |
| Line and branch coverage | at least 90% | 99.8% (3,566 of 3,572) and 98.9% (1,457 of 1,473); the counters' new carry terms into bytes 1 and 2 are among the 16 branches not reached | `rtl-counter-flags` (`signoff run --only lock,design,bench,coverage` on this commit's RTL and bench) |
| Mutants caught, all and control | at least 85% and 70% | 93.3% (28 of 30) and 95% (19 of 20); survivors 2, 25 and 97 argued in `tb/README.rst`; mutant 6 of the counter-flag RTL caught by the `apb` CLEAR sweep | `bench-clear-sweep-mutants` |
| Gate-level bench, synthesized and final netlists | pass from random starts and all ones | 20 of 20 runs pass on the routed eleventh pass's netlists | `signoff-pass11` |
| Four-state reset check (Icarus) | no unknown control output or register | pass | `tests/xcheck/run.sh` (`rtl-front-paths`, `rtl-polar-paths`) |
| Planned size | at most 165,000 cells (1.5 times 110,000), buffers and ties aside | 153,442 cells (168,361 with buffers and ties), 20,186 flops | `flow-pass4` (`signoff run --only size` on its synthesis) |
| Core clock at SS, 0.63 V, 100 C with OCV, placed | 1.111 ns | WNS +0.0 ps after the placement's repair and -33.1 ps, TNS -0.13 ns after legalisation (ideal clocks) on the fifteenth pass; -8.7 ps on the eleventh | `flow-pass15`, `flow-pass11` |
| Core clock at SS after the tree and at global route | 1.111 ns | after the tree and its repairs: -1.4 ps, TNS -5.9 ps on the fifteenth pass; its repairs at global route, resumed in a new session: -70.2 ps, TNS -1.59 ns on their incremental routes, -270.1 ps, TNS -62.8 ns once the whole design was routed again (open) | `flow-pass15`, `flow-pass15-grt-resume`, `flow-pass15-grt-full` |
| Core clock routed, both modes, SS, TT and FF | setup and hold met | fifteenth pass: func setup -345.0 ps at SS (2,479 endpoints), -103.2 ps at TT, met at FF; shift setup met; hold -26.5 ps at SS, -33.0 at TT, -39.1 at FF in both modes; removal of `apb_presetn` -24.0 ps at SS in shift (open); the eleventh read -1,055.5 ps and hold -246.3 ps | `signoff-pass15`, `signoff-pass11` |
| Utilization of the L | 52% at the floorplan | 51.76% of 62,386.4 um2 on the fifteenth pass's synthesis, 51.99% on the eleventh | `flow-pass15`, `flow-pass11` |
| Static IR drop, floorplan estimate | at most 2% per rail | 0.90% VDD, 0.66% VSS | `flow-pass7` (estimate, `make bumps`) |
| Static IR drop at sign-off, every SRAM at 4 mW | at most 2% per rail | VDD 1.80% (12.6 mV), VSS 1.20% (8.4 mV), at 106 mW | `signoff-pass11` |
| SLVT share | at most 35% of cells | 10.8% on the routed fifteenth pass (28,288 LVT, 128,550 RVT, 18,989 SLVT) | `flow-pass15-route` (`scripts/checks/slvt_share.tcl` on its final database) |
| Scan chains | one domain each, under 1,400 flops | 15 of at most 1,317 flops on clk, 1 of 199 on apb_pclk, 19,941 flops | `flow-pass15` |
| Scan shift through every chain | every chain passes | 16 of 16 chains, 19,941 flops, on the routed fifteenth pass's netlist | `flow-pass15-route` (`scripts/scan_shift.sh`) |
| Clock tree, core_clk insertion and skew at SS | insertion at most 350 ps | routed and extracted, fifteenth pass: 656.9 ps insertion, register pins 399.1 to 620.0 ps, 221 ps skew; port registers within 32.6 ps of their interface's mean (limit 30), memories within 26.9 ps (FAIL, open); the tree stage's estimate had read 339 ps and 96 ps | `flow-pass15-clocks`, `flow-pass15` |
| Hold at FF after the tree and at global route | 0 ps | -18.1 ps with 164 hold buffers after the tree; +10.0 ps after 505 more at global route on incremental routes, -26.9 ps once routed again whole (open) | `flow-pass15`, `flow-pass15-grt-resume`, `flow-pass15-grt-full` |
| Global routing overflow | none | 29 before repair and 37 after the repairs, routed whole (M2 5, M3 2, M4 10, M5 1, M6 18, M7 1), 2.22 m of wire, on the fifteenth pass; 1,277 on the thirteenth (open) | `flow-pass15`, `flow-pass15-grt-full` |
| Detailed routing | no violation | 23 after the stage's rounds on the fifteenth pass (14 metal spacing, 4 shorts on M2), against 2,679 on the eleventh (open) | `flow-pass15-route` |
| Equivalence and RTL proofs | pass | on the eleventh pass's tree database, with the constant `scan_out[0]` net renamed as the finishing stage does: `equiv` 6 of 6 items, `rtl` every proof item (63,672 compare points, one of them on 20,000 random cycles) | `signoff-pass11-tree` |
| Whole sign-off run on a routed database | SIGNOFF PASS | fifteenth pass, in groups: size, structure, design, equiv, crossings, placement, grid, parasitics, power and corners pass; slack, electrical, lvs (3 shorts) and routing (4 shorts) open; ir, clocks, sdc, constrained, exceptions, macros, gatesim and drc stopped unfinished, rtl not run (open); the eleventh pass's whole run was SIGNOFF FAIL | `signoff-pass15`, `signoff-pass11` |

Runs are listed in `runs/runs.csv`. The second pass carries the RTL of commit `8810aef` and the
outline of the freeze. The fourth and fifth carry the RTL of commit `d99bffa`, and the sixth that of
commit `b169ae6`, on the outline before this commit's. The seventh carries the RTL of commit
`d5b6cb8`, the eighth that of commit `bb7e515`, the ninth that of commit `4bcdce0`, the tenth that
of commit `6408cd2`, with the LLR select split only, the eleventh to thirteenth that of commit
`736fb97`, the fourteenth that of commit `c181bd0` (the LLR quarter layout), and the fifteenth this
commit's RTL. The twelfth to fifteenth carry this commit's channel blockages, and the seventh to
fifteenth stand on this commit's outline. The eighth and ninth were synthesized without
`-nofsm`, and their tree stages ran without this commit's tree cells. Every SRAM has a typical Liberty view only, so every
timing figure that crosses a macro is an estimate.

## RTL freeze

The RTL is frozen from commit `4fa9394`. The outline is sized from the cell and macro area measured
on the synthesized netlist at freeze, at 52% utilization of the L's core (`frozen_area_um2` in
`flow/settings.tcl`), and it does not grow after the freeze:

| Figure | Value |
|---|---|
| cell and macro area at freeze | 31,254.6 um2 |
| cell and macro area of the sixteenth pass's netlist | 32,271.4 um2 (11,303 um2 of it in the nine macros), 53.68% of the core |
| bounding box | 353.160 x 236.520 um (83,529.4 um2) |
| notch, top right | 176.580 x 118.260 um (20,882.4 um2) |
| die area of the L | 62,647.1 um2 |
| core of the L | 60,118.3 um2 |

These RTL changes came after the freeze, each for a reason from a report:

- `front_ctrl` registers the flag word's popcount before the information-leaf sum, because unit
  synthesis showed its worst path 328 ps over the period (`doc/spec.rst`, Size).
- `apb_regs` clears its write guard while the reset synchronizer holds the reset, because the
  gate-level bench from random starts read LLR_SHIFT as 0x0c12 after reset (`runs/gatesim-apb-reset.rst`).
- The combiner's Booth product is split over two cycles at the carry-save words, because the placed
  design's worst path ran through it (-1,007 ps, `runs/flow-place-frozen.rst`). Unit slack went from
  +75 to +161 ps for 218 more cells and 332 more flops. Port latency grows by one cycle
  (`polar1024_port_cycles` 6,011, `rm_port_cycles` 63).
- The polar decoder loads the root channel words into the lanes' operand registers, decodes the lane
  controls and read selects from registers, and registers the partial-sum crossbar selects per lane,
  because the second placement's worst groups were the root broadcast (-309 ps), the leaf to the LLR
  selects (-284 ps) and the partial-sum selects (-250 ps) (`runs/rtl-polar-paths.rst`). Each root
  pass takes one more cycle.
- The boundary slices become two-entry queues, and the inverse DFT, rate recovery, `front_ctrl`,
  `core_crossing` and `crc_out` register their selects, compares and counter events a cycle earlier,
  because the same placement had fourteen groups outside the polar decoder 150 to 312 ps short
  (`runs/rtl-front-paths.rst`). Path choice in `crc_out` takes one more cycle.

- `pipe_en`'s force term becomes an active-low pair of its own, because synthesis had merged
  `pipe_force` into `core_rst` and the gate enables then started behind the reset tree (-444 ps after
  the fourth pass's tree, `runs/flow-pass6.rst`).
- The survivor sort settles 92 of its 120 pair orders from registered metrics in the candidate
  cycle, because the select cycle's path to the lane controls and pointer rows missed by 326 ps
  after the fourth pass's tree (`runs/rtl-polar-sort.rst`). It added 198 um2, and the outline was
  sized again for it in the seventh pass.

- Every memory gets a `clock_gate` of its own, enabled by `pipe_en` as its unit's gate is, because
  the memories hung below clones of their units' gates, which the sign-off equivalence check cannot
  pair (`runs/signoff-pass5.rst`). The gates add nine cells.
- `pipe_en` becomes a register loaded with the next cycle's enable, because the gating checks of the
  unit gate clones missed by 199 to 449 ps after the tree, with about 400 ps of the path in the
  AND-OR and the wires between the slices (`runs/flow-pass8.rst`). Behaviour at the ports is
  unchanged, and the bench gives the same cycle counts.
- The polar pointer tables register the ownership update of the LLR and partial-sum crossbar
  selects as one flag per copy and apply it after the registers, because the ninth pass placed at
  -200.8 ps on the path from the sequencer through the tables into the 96 LLR select flops, and the
  tenth pass's repair started at -481 ps on the partial-sum selects (`runs/rtl-pointer-select.rst`).
  The module is proven sequentially equivalent to the one before (`tests/equiv/run.sh`).
- Each LLR memory holds one 32-bit quarter of every path's word instead of two whole paths, so that
  each quarter of the LLR crossbar reads one memory and its multiplexers can stand beside it,
  because the read-data nets, each with a load in all eight lanes over about 250 um, set the worst
  paths at global route of the twelfth and thirteenth passes (-993.1 and -460.7 ps,
  `runs/flow-pass12.rst`, `runs/flow-pass14.rst`). Behaviour at the ports and the cycle counts are
  unchanged (`rtl-llr-quarters`).
- The output event counters in `core_crossing` keep registered flags of their low byte (0xfd,
  0xfe, 0xff) and of bytes 1 and 2 (all ones), so that their carries come from registers, because
  the fourteenth pass's synthesis chained the carry into the top byte through 25 gates and its tree
  stage missed by 275.3 ps there (`runs/flow-pass14.rst`). The module is proven sequentially
  equivalent to the one before (`tests/equiv/run.sh`).

Together they give `polar1024_cycles` 4,090 and `polar1024_port_cycles` 6,014 (`rtl-pipe-register`), measured on the reference model's frozen set, which ranks leaves by polarization weight and differs from that of 38.212 section 5.3.1.2 (`doc/schedule.rst`).

## What is open

- Timing. The routed fifteenth pass misses func setup by 345.0 ps at SS (2,479 endpoints, lane
  paths) and by 103.2 ps at TT, and hold by 26.5 to 39.1 ps on `pol_metric` to `u_crc_out`
  paths. Its repairs at global route were made in a new session on incremental routes that saw
  none of the other nets' demand (-70.2 ps there); routed again whole the netlist read -270.1 ps.
  The flow's stage that routes and repairs in one session (`FLOW_GRT_RESUME` unset) was started
  on the same tree database and stopped in `repair_timing` so that this commit could land. The
  worst path at global route after repair reaches the `psum_base_select` registers of
  `polar_pointers` through four wire buffers across the die.
- Clock tree. Routed and extracted, `core_clk` reaches its registers at 399 to 620 ps, with
  656.9 ps of insertion delay against the 350 ps limit and 221 ps of skew; the tree stage had
  timed 339 ps and 96 ps on its estimate. Leaf nets that span a memory detour round it; the tree
  stage's gate clones are now cut at such memories, and no pass has been built with that yet.
- Post-route ECO. `flow/eco.tcl` extracts the routed design as sign-off does, but its detailed
  route in a new session takes up every net again, so it is not yet a stage of the flow. It stays
  in the tree outside the build and CI, and runs as committed at `6b63135` on the eleventh pass's
  routed database (`runs/flow-pass14.rst`).
- Routing. Detailed routing of the fifteenth pass leaves 23 violations, four of them shorts that
  LVS and the routing check report. Global route overflows 37 times after the repairs.
- Sign-off. Slack, electrical (2,476 slew pins at SS), lvs and routing are open on the fifteenth
  pass. The drop, clocks, sdc, constrained, exceptions, macros, gate-level bench and DRC checks
  on it were stopped unfinished after about an hour so that the work could land, and `rtl` was
  not run; the routing check's first run was stopped by the kernel for memory beside the other
  groups, and its second was stopped unfinished too. No run has used `--record` yet.
- The bench's runs take 39.5 s together at a load of 3 to 9, against the 40 s that the
  specification allows, and over 40 s on a loaded machine (`runs/bench-time.rst`).
- The four-state reset check does not judge the counter registers, whose copy handshake starts from
  unknown flops on both sides; the gate-level bench covers them from random starts.
- `make signoff` has not run from a clean checkout as one command. The fifteenth pass's stages add
  up to about six hours before the sign-off run (detailed routing alone 2 h 28 min), and the
  eleventh pass's whole sign-off run took 3 h 2 min with four jobs.
- Format 3 jobs fill the channel buffer more slowly than the polar decoder decodes, so a stream of
  large format 3 jobs is limited by the front end, not by the decoder (`doc/units/deprecoder.rst`).

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM and clock-gate models |
| `tb/` | top-level testbench, written from the interface document |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | generated vectors (by `model/gen_cases.py`) |
| `tests/unit/` | unit testbenches |
| `tests/xcheck/` | four-state reset simulation |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/checks/` | the project's checks of the floorplan and scan targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, review table, unit notes |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, and Python 3 with NumPy and pytest.

## Test command

```
make ci
```

It runs the model's self-tests, the four-state reset check, `signoff run signoff/pucch_decoder.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching,
`signoff run --early` on the placed database, and the project's floorplan and scan checks.
`.ci/run` calls it. On the landing of commit `f5a7afa` it took 61 minutes (3,632 s), against the 20
that CI aims at. On this commit's RTL the mutant check alone took 30 minutes with three jobs on a
loaded machine (`rtl-pipe-register`).

## Other targets

| Target | What it does |
|---|---|
| `make place` | the flow through detailed placement |
| `make cts`, `make route`, `make gds` | the clock tree, global and detailed routing, fill and the GDS |
| `make signoff` | everything to GDS, the whole `signoff run`, and the project's own checks on the routed design: scan shift through every chain, clock skew and insertion delay, the floorplan and scan targets, SLVT share and the four-state reset check |
| `make views` | hand-off views: abstract LEF, netlist, pin list, SPEF, a timing model for each corner on the routed parasitics, and each mode's SDC with its budgets resolved |
| `make bumps` | the drop estimate on the floorplan's grid and the bump points of `signoff/pucch_decoder.bumps.toml` |
| `make routed-image`, `make placed-image` | the picture above, from the routed database, and the placed picture in `doc/images/placed.png` |

The project's own checks stand only for what the `signoff` command does not measure.
