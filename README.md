# Beguine-PUCCH

Beguine-PUCCH is a 5G NR PUCCH format 2 and 3 UCI decoder with four-antenna spatial combining. It
applies the channel estimator's MMSE-IRC weights, undoes format 3's transform precoding, descrambles
to 6-bit QPSK LLRs, recovers the mother code of each code block and decodes it with an RM(32,K)
decoder or a CRC-aided list-8 polar decoder. It is hardened as one flat ASAP7 block,
`pucch_decoder`, at 900 MHz, with nine SRAM macros in an L-shaped outline.

![Placed design](doc/images/placed.png)

The picture is the placed database of run `flow-pass11` (`runs/flow-pass10.rst`), drawn
without the supply mesh by `make placed-image`: the L with the estimator's notch at the top right,
the channel buffers on the west edge, the history memory and the four LLR memories along the south
edge with their 30 um pin channels, and the partial-sum pair against the east edge.

## Status

The design is **not signed off**. The tenth and eleventh passes (`runs/flow-pass10.rst`) bring
setup within 4 ps at SS and close hold at FF through the clock tree, for the first time. The pointer tables now apply
the sequencer's late ownership update to the crossbar selects after their registers
(`runs/rtl-pointer-select.rst`), and the tree is built from SLVT buffers and gate clones. The
eleventh pass, which carries this commit's RTL, places at -8.7 ps with ideal clocks and reads
-3.9 ps and -0.01 ns for setup and +4.2 ps for hold after the tree, with 1,224 hold buffers. The
project's clock tree check passes on both passes (339 ps of insertion, 90 ps of skew). On the
eleventh pass's tree database the sign-off command's `equiv` and `rtl` proofs pass: synthesis now
keeps the state machines' encoding (`-nofsm`), and every register of the netlist has its partner
in the RTL.

Routing is the open front. At global route the tenth pass overflows 2,461 on M4 and M6, at the LLR
memories' pin edges and in the lanes' band, where the LLR crossbar's 1,024 read-data nets fan out to
all eight lanes. Before repair it reads -542.6 ps, on lane registers whose wires the congestion
lengthens, and -774.8 ps once `repair_design` has buffered 743 nets and they are routed again. A detailed routing run of the eighth pass, on the same floorplan, went from 107,522
violations to 28,581 and 23,412 in its second and third rounds and was stopped there.

A whole `signoff run` ran on the routed fifth pass for 5 h 20 min and was stopped before landing,
so it has no verdict line (`runs/signoff-pass5.rst`). It passes size, structure, design, grid, crossings, placement, bench, coverage, macros, the
gate-level bench, parasitics, corners, power, exceptions, constrained and sdc. LVS (935 shorts),
electrical, slack, the `rtl` proof and clocks fail with pending rows, and so does the drop check on
VSS (2.89% at `u_psum_mem1`). The DRC, routing and mutant checks had not ended.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Polar throughput, N = 1,024, A = 500 | at most 4,600 cycles | 4,090 cycles | `rtl-timing-merge` (bench `+test=workload`, DECODE_CYCLES register) |
| RM throughput | at most 64 cycles | 45 cycles | `rtl-timing-merge` |
| Bench runs, pass and time | all pass, under 40 s together | 14 items pass; 38.1 s on this commit's bench, 49 s beside global routing (open) | `rtl-pointer-select`, `tb/README.rst`, `signoff-pass11-mutants` |
| Line and branch coverage | at least 90% | 99.8% (3,541 of 3,547) and 99.0% (1,455 of 1,469) | `flow-pass11` (`signoff run --only lock,design,bench,coverage` on this commit's RTL and bench) |
| Mutants caught, all and control | at least 85% and 70% | 90% (27 of 30) and 90% (18 of 20); two new survivors in the pointer tables' landing have no better test yet (open) | `signoff-pass11-mutants` (`tb/README.rst`) |
| Gate-level bench, synthesized and final netlists | pass from random starts and all ones | 20 of 20 runs pass on the routed fifth pass's netlists | `signoff-pass5` |
| Four-state reset check (Icarus) | no unknown control output or register | pass | `tests/xcheck/run.sh` (`rtl-front-paths`, `rtl-polar-paths`) |
| Planned size | at most 165,000 cells (1.5 times 110,000), buffers and ties aside | 153,442 cells (168,361 with buffers and ties), 20,186 flops | `flow-pass4` (`signoff run --only size` on its synthesis) |
| Core clock at SS, 0.63 V, 100 C with OCV, placed | 1.111 ns | WNS -8.7 ps, TNS -0.02 ns (ideal clocks) on the eleventh pass; -10.1 ps, -0.15 ns on the tenth | `flow-pass11`, `flow-pass10` |
| Core clock at SS after the tree and at global route | 1.111 ns | after the tree and its setup and hold repair: WNS -3.9 ps, TNS -0.01 ns on the eleventh pass, -0.63 ps on the tenth; at global route before repair: -542.6 ps, -340.8 ns on the tenth (open) | `flow-pass11`, `flow-pass10` |
| Utilization of the L | 52% at the floorplan | 51.99% of 62,386.4 um2 | `flow-pass11` |
| Static IR drop, floorplan estimate | at most 2% per rail | 0.90% VDD, 0.66% VSS | `flow-pass7` (estimate, `make bumps`) |
| Static IR drop at sign-off, every SRAM at 4 mW | at most 2% per rail | VSS 2.89% (20.3 mV) at `u_psum_mem1` (open); VDD passes | `signoff-pass5` |
| SLVT share | at most 35% of cells | 7.8% at scan stitch | `flow-pass11` |
| Scan chains | one domain each, under 1,400 flops | 15 of at most 1,316 flops on clk, 1 of 199 on apb_pclk | `flow-pass11` |
| Scan shift through every chain | every chain passes | 16 of 16 chains, 20,182 flops, on the routed netlist | `flow-pass5` |
| Clock tree, core_clk insertion and skew at SS | insertion at most 350 ps | 339 ps insertion, 90 ps skew; port registers within 6.9 ps of their interface's mean; memories within 22.4 ps of their registers | `flow-pass11` (`make clock-tree` on its tree database) |
| Hold at FF after the tree | 0 ps | +4.2 ps with 1,224 hold buffers | `flow-pass11` |
| Global routing overflow | none | 2,461 after 10 rounds (M4 1,002, M6 1,162, M2 248), 2.28 m of wire (open) | `flow-pass10` |
| Detailed routing | no violation | 23,412 after three rounds on the eighth pass, stopped; 19,347 after four rounds on the fifth (open) | `flow-pass8-route`, `flow-pass5` |
| Equivalence and RTL proofs | pass | on the eleventh pass's tree database, with the constant `scan_out[0]` net renamed as the finishing stage does: `equiv` 6 of 6 items, `rtl` every proof item (63,672 compare points, one of them on 20,000 random cycles) | `signoff-pass11-tree` |
| Whole sign-off run on a routed database | SIGNOFF PASS | the whole run on the routed fifth pass: 16 checks pass; lvs, electrical, slack, rtl and clocks open, equiv and ir fail; drc, routing and mutants not ended when it was stopped (open) | `signoff-pass5` |

Runs are listed in `runs/runs.csv`. The second pass carries the RTL of commit `8810aef` and the
outline of the freeze. The fourth and fifth carry the RTL of commit `d99bffa`, and the sixth that of
commit `b169ae6`, on the outline before this commit's. The seventh carries the RTL of commit
`d5b6cb8`, the eighth that of commit `bb7e515`, the ninth that of commit `4bcdce0`, the tenth that
of commit `6408cd2`, with the LLR select split only, and the eleventh this commit's RTL. The
seventh to eleventh stand on this commit's outline. The eighth and ninth were synthesized without
`-nofsm`, and their tree stages ran without this commit's tree cells. Every SRAM has a typical Liberty view only, so every
timing figure that crosses a macro is an estimate.

## RTL freeze

The RTL is frozen from commit `4fa9394`. The outline is sized from the cell and macro area measured on
the synthesized netlist at 52% utilization of the L's core (`frozen_area_um2` in
`flow/settings.tcl`). The timing changes below added 1,111 um2, so the area was measured again on
their netlist and the outline follows it:

| Figure | At freeze | Now |
|---|---|---|
| cell and macro area | 31,254.6 um2 | 32,365.5 um2 (11,303 um2 of it in the nine macros) |
| bounding box | 353.160 x 236.520 um | 359.640 x 240.840 um (86,615.7 um2) |
| notch, top right | 176.580 x 118.260 um | 179.820 x 120.420 um (21,653.9 um2) |
| die area of the L | 62,647.1 um2 | 64,961.8 um2 |
| core of the L | 60,118.3 um2 | 62,386.4 um2 |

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

Together they give `polar1024_cycles` 4,090 and `polar1024_port_cycles` 6,014 (`rtl-pipe-register`).

## What is open

- Routing. The tenth pass's global route overflows 2,461 after 10 rounds, on M4 and M6 at the pin
  edges of `u_llr_mem1` and `u_llr_mem2` and in the lanes' band above them, where the LLR
  crossbar's read data reach all eight lanes. Over the memories M6 is the only horizontal layer.
  The eighth pass's detailed routing, on the same floorplan, fell to 23,412 violations in three
  rounds, mostly on M2 to M4 (`runs/flow-pass10.rst`). The floorplan around the crossbar needs more
  horizontal room before a pass can route clean.
- Timing at global route. The tenth pass reads -542.6 ps before the global-route repairs, on lane
  registers whose wires the congestion lengthens to 40 to 56 fF, and -774.8 ps after
  `repair_design` and an incremental route. Its setup repair at global route was stopped before it
  finished a pass, about an hour in.
- Sign-off. No pass since the fifth is routed, so the whole run has not been repeated. The drop
  check failed on VSS on the fifth pass's outline, whose bump grid had no VSS column above the
  partial-sum pair. This outline has one, and no sign-off run has read it yet.
- Mutants. The draw on this commit catches 27 of 30 and 18 of 20. Mutants 26 and 93 of the
  ninth pass's draw are now caught by the bench, and 2, 25 and 97 are argued as unobservable in
  `tb/README.rst`. Two new survivors, in the pointer tables' landing, have no better test yet.
- The bench's runs take 38.1 s together against the 40 s that the specification allows, and took
  49 s in the mutant run beside global routing (`runs/bench-time.rst`).
- The four-state reset check does not judge the counter registers, whose copy handshake starts from
  unknown flops on both sides; the gate-level bench covers them from random starts.
- The gate-level bench passes on the fifth pass's netlists; it has not run on any later pass's.
- `make signoff` has not run from a clean checkout as one command. The stage times of the fifth
  and sixth passes add up to about eight hours before the sign-off run itself, and the whole
  sign-off run of the fifth pass took over five hours with two jobs.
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
`.ci/run` calls it. On the landing of commit `ad2070e` it took 62 minutes (3,730 s), against the 20 that
CI aims at. On this commit's RTL the mutant check alone took 30 minutes with three jobs on a
loaded machine (`rtl-pipe-register`).

## Other targets

| Target | What it does |
|---|---|
| `make place` | the flow through detailed placement |
| `make cts`, `make route`, `make gds` | the clock tree, global and detailed routing, fill and the GDS |
| `make signoff` | everything to GDS, the whole `signoff run`, and the project's own checks on the routed design: scan shift through every chain, clock skew and insertion delay, the floorplan and scan targets, SLVT share and the four-state reset check |
| `make views` | hand-off views: abstract LEF, netlist, pin list, SPEF and a timing model for each corner |
| `make bumps` | the drop estimate on the floorplan's grid and the bump points of `signoff/pucch_decoder.bumps.toml` |
| `make placed-image` | the picture above, from the placed database |

The project's own checks stand only for what the `signoff` command does not measure.
