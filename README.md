# Beguine-PUCCH

Beguine-PUCCH is a 5G NR PUCCH format 2 and 3 UCI decoder with four-antenna spatial combining. It
applies the channel estimator's MMSE-IRC weights, undoes format 3's transform precoding, descrambles
to 6-bit QPSK LLRs, recovers the mother code of each code block and decodes it with an RM(32,K)
decoder or a CRC-aided list-8 polar decoder. It is hardened as one flat ASAP7 block,
`pucch_decoder`, at 900 MHz, with nine SRAM macros in an L-shaped outline.

![Placed design](doc/images/placed.png)

The picture is the placed database of run `flow-pass6` (`runs/flow-pass6.rst`), drawn
without the supply mesh by `make placed-image`: the L with the estimator's notch at the top right,
the channel buffers on the west edge, the history memory and the four LLR memories along the south
edge, and the partial-sum pair against the east edge.

## Status

The design is **not signed off**. The sixth pass takes `pipe_en`'s force term apart from the core
reset, which synthesis had merged with it, and trims the tree builder's delay buffers
(`runs/flow-pass6.rst`). It places at -96 ps and -18.2 ns (ideal clocks), against -201 ps and
-138 ns in the fourth pass, and reads -167 ps and -72 ns after the tree, against -444 ps and -260 ns.
The worst paths left are in the polar decoder: the survivor loop's select cycle, the lanes and the
pointer tables. The survivor sort of commit a7b21aa settles most of the select cycle's comparisons a
cycle earlier (`runs/rtl-polar-sort.rst`). It is in this commit's RTL but has not been placed yet.

Global routing now runs the stock fifty congestion rounds and routes the fourth pass's tree with
no overflow (`runs/flow-pass5.rst`). Four rounds of detailed routing on that pass leave 19,347
violations, against 79,718 after two rounds in the second pass, most of them on M2 to M4 above the
LLR row. The sign-off command on that database finds 935 LVS shorts, and was stopped before
its timing checks ended.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Polar throughput, N = 1,024, A = 500 | at most 4,600 cycles | 4,090 cycles | `rtl-timing-merge` (bench `+test=workload`, DECODE_CYCLES register) |
| RM throughput | at most 64 cycles | 45 cycles | `rtl-timing-merge` |
| Bench runs, pass and time | all pass, under 40 s together | 14 items pass; 48 s (open) | `rtl-pipe-sort-merge` |
| Line and branch coverage | at least 90% | 99.8% and 99.0% | `rtl-pipe-sort-merge` |
| Mutants caught, all and control | at least 85% and 70% | 93% (28 of 30) and 95% (19 of 20) | `rtl-pipe-sort-merge` |
| Gate-level bench, synthesized netlist | pass from random starts and all ones | pass (10 runs) on the RTL before the timing changes; not run since | `gatesim-apb-reset` |
| Four-state reset check (Icarus) | no unknown control output or register | pass | `tests/xcheck/run.sh` (`rtl-front-paths`, `rtl-polar-paths`) |
| Planned size | at most 165,000 cells (1.5 times 110,000), buffers and ties aside | 153,442 cells (168,361 with buffers and ties), 20,186 flops | `flow-pass4` (`signoff run --only size` on its synthesis) |
| Core clock at SS, 0.63 V, 100 C with OCV, placed | 1.111 ns | WNS -96 ps, TNS -18.2 ns (ideal clocks), 607 endpoints (open) | `flow-pass6` |
| Core clock at SS after the tree and at global route | 1.111 ns | WNS -167 ps, TNS -72.0 ns after the tree; global routing stopped after 30 rounds with overflow left (open) | `flow-pass6` |
| Utilization of the L | 52% at the floorplan | 51.94% of 61,872.3 um2 | `flow-pass6` |
| Static IR drop, floorplan estimate | at most 2% per rail | 0.99% VDD, 1.51% VSS | `flow-pass4` (estimate) |
| SLVT share | at most 35% of cells | 5.5% at scan stitch | `flow-pass6` |
| Scan chains | one domain each, under 1,400 flops | 15 of at most 1,333 flops on clk, 1 of 199 on apb_pclk | `flow-pass6` |
| Scan shift through every chain | every chain passes | 16 of 16 chains, 20,182 flops, on the routed netlist | `flow-pass5` |
| Clock tree, core_clk insertion and skew at SS | insertion at most 350 ps | 457 ps insertion, 162 ps skew; port registers within 28.2 ps of their interface's mean (open) | `flow-pass6` |
| Hold at FF after the tree | 0 ps | 2,704 endpoints before repair; 5,552 hold buffers, none left at the tree (+0.1 ps) | `flow-pass6` |
| Global routing overflow | none | none after 22 of 50 rounds at 0.10 (M2 to M7 at 36% of capacity, 2.29 m of wire) | `flow-pass5` |
| Detailed routing | no violation | 19,347 after four rounds (open) | `flow-pass5` |
| Whole sign-off run on a routed database | SIGNOFF PASS | not ended; layout and timing checks of the fifth pass stopped after 44 minutes with size, design and structure passing and LVS failing on 935 shorts (open) | `flow-pass5` |

Runs are listed in `runs/runs.csv`. The second pass carries the RTL of commit `8810aef` and the
outline of the freeze. The fourth and fifth carry the RTL of commit `d99bffa`, and the sixth that of
commit `b169ae6`, on the outline of this commit. This commit's RTL adds the survivor sort of
`a7b21aa`, which no pass has placed yet. Every SRAM has a
typical Liberty view only, so every timing figure that crosses a macro is an estimate.

## RTL freeze

The RTL is frozen from commit `4fa9394`. The outline is sized from the cell and macro area measured on
the synthesized netlist at 52% utilization of the L's core (`frozen_area_um2` in
`flow/settings.tcl`). The timing changes below added 913 um2, so the area was measured again on
their netlist and the outline follows it:

| Figure | At freeze | Now |
|---|---|---|
| cell and macro area | 31,254.6 um2 | 32,167.9 um2 (11,303 um2 of it in the nine macros) |
| bounding box | 353.160 x 236.520 um | 358.344 x 239.760 um (85,916.6 um2) |
| notch, top right | 176.580 x 118.260 um | 179.172 x 119.880 um (21,479.1 um2) |
| die area of the L | 62,647.1 um2 | 64,437.4 um2 |
| core of the L | 60,118.3 um2 | 61,872.3 um2 |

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
  after the fourth pass's tree (`runs/rtl-polar-sort.rst`).

Together they give `polar1024_cycles` 4,090 and `polar1024_port_cycles` 6,014 (`rtl-pipe-sort-merge`).

## What is open

- Setup timing. The sixth pass places at -96 ps and -18.2 ns and reads -167 ps and -72 ns after the
  tree (`runs/flow-pass6.rst`). The worst groups are the survivor loop's select cycle, the polar
  lanes and the pointer tables. In the worst path 111 ps is skew between two registers of the polar
  decoder and 200 ps is wire buffering to the pointer table. The sort change of this commit's RTL has
  not been placed. The setup repairs after the tree and at global route are left out
  (`FLOW_LATE_REPAIR=0`, `FLOW_GRT_REPAIR=0`). At global route `repair_design` alone took about 40
  minutes in the fifth pass (`runs/flow-pass5.rst`).
- Clock tree. Insertion is 457 ps against the 350 ps target, and registers spread over 162 ps. The
  trim of the tree builder's delay buffers lowers the latest groups but does not touch the skew
  inside one gate's branches. `u_llr_mem0`'s clock sits 58.4 ps after its registers' mean, against
  50 ps.
- Routing. The fifth pass routes globally with no overflow, but detailed routing still leaves 19,347
  violations after four rounds, almost all of them on M2 to M4 above the LLR row, at the mouth of
  the pin channel between `u_llr_mem0` and `u_llr_mem1` and over the densest polar logic
  (`runs/flow-pass5.rst`).
- Sign-off. No whole `signoff run` has ended on a routed database. On the fifth pass the layout and
  timing checks were started without DRC and routing, and were stopped after 44 minutes. Size,
  design and structure passed, LVS found 935 shorts, and of the timing runs only shift mode at SS
  had ended (hold -45 ps, slew and capacitance misses on shorted or open nets). The read of the
  written netlist by the `rtl` check needs 17 GB and was not run again.
- The bench's runs take about 48 s together against the 40 s that the specification allows
  (`runs/bench-time.rst`).
- The sign-off mutant draw leaves `needed` stuck at 1 in `deprecoder_cache.sv` as a survivor,
  although each single slot held at 1 by hand fails `workload`. Which bit the tool holds was not
  found (`tb/README.rst`).
- The four-state reset check does not judge the counter registers, whose copy handshake starts from
  unknown flops on both sides; the gate-level bench covers them from random starts.
- The gate-level bench has not run on the netlists of the fourth to sixth passes.
- `make signoff` has not run from a clean checkout as one command. The stage times of the fifth
  and sixth passes add up to about eight hours before the sign-off run itself.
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
`.ci/run` calls it. On the landing of commit `b6a014f` it took 79 minutes, against the 20 that
CI aims at. On this commit's RTL the mutant check alone took 82 minutes with one job on a loaded
machine (`rtl-pipe-sort-merge`).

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
