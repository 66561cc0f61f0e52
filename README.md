# Beguine-PUCCH

Beguine-PUCCH is a 5G NR PUCCH format 2 and 3 UCI decoder with four-antenna spatial combining. It
applies the channel estimator's MMSE-IRC weights, undoes format 3's transform precoding, descrambles
to 6-bit QPSK LLRs, recovers the mother code of each code block and decodes it with an RM(32,K)
decoder or a CRC-aided list-8 polar decoder. It is hardened as one flat ASAP7 block,
`pucch_decoder`, at 900 MHz, with nine SRAM macros in an L-shaped outline.

![Routed design](doc/images/routed.png)

The picture is the routed and filled database of the sixteenth pass (run `flow-pass16-route`,
`runs/flow-pass16.rst`), drawn by `make routed-image`: the L with the estimator's notch at the top
right, the channel buffers on the west edge, the history memory in the north-east corner of the
upper arm against the notch, the four LLR memories along the south edge with their 30 um pin
channels, and the partial-sum pair against the east edge. The placed picture of the same pass is
`doc/images/placed.png` (`make placed-image`).

## Status

The design is **not signed off**. The current pass is the sixteenth (`runs/flow-pass16.rst`), on
the RTL of commit `d3c2546`: the parity-check names that the interface says are ignored no longer
count or act in `front_ctrl` and `polar_decoder`, the traceback of two-block jobs of 20 to 38 bits
starts at `K_r - 1`, and after a core reset the core takes only a settings transfer started after
it. It stands in the outline fixed at RTL freeze, 353.160 x 236.520 um, which its netlist fills to
53.68%, and it is routed, filled and written to GDS with its hand-off views.

The last whole sign-off run on it (`signoff-pass16b`, 6,405 s with three jobs, on this commit's
pending rows) ended **SIGNOFF OPEN**: everything that fails is on the pending list. The first run
(`signoff-pass16`, 3,524 s with six jobs) had ended SIGNOFF FAIL, and the list below is from both:

- 23 checks pass, among them rtl, equiv, crossings, gatesim, the bench, coverage, mutants,
  placement, grid, power (106.6 mW), the DRC deck, clocks, sdc, constrained, exceptions, corners
  and goals. In the first run clocks and drc had failed only because their pending rows from the
  last pass were still listed, and those rows are removed.
- In the first run the kernel ended the Yosys of `rtl` for memory beside the other checks, and a
  start with four jobs was ended whole. With three jobs `rtl` passes.
- `ir` is over its limit (open): VDD 2.08% and VSS 2.77% at `u_psum_mem1`'s supply pins against
  the east edge, 47 um from the last VSS bump column.
- Open: slack (func setup -155.4 ps at SS, met at TT and FF; hold -5.1 ps at FF; removal of
  `rst_n` at the core reset synchroniser -44.7 ps in shift), electrical (2,659 slew pins at SS,
  the worst on one tie cell's net across the die at 7.12 ns), lvs (11 shorts) and routing (14
  shorts, 44 markers), both from the 45 violations that detailed routing left, and record.

Against the fifteenth pass, func setup at SS went from -345.0 to -155.4 ps and hold at FF from
-39.1 to -5.1 ps. Detailed routing took 49 minutes against 2 h 28 min, and `core_clk` reaches its
registers at 395.5 to 485.5 ps against 399.1 to 620.0 ps. The tree still misses the 350 ps
insertion limit (516.0 ps routed). A changed tree stage for the next pass reads 456.9 ps at its
first global route (`runs/flow-clock-tree.rst`, `flow/patches/tree-stage.patch`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Polar throughput, N = 1,024, A = 500 | at most 4,600 cycles | 4,090 cycles | `rtl-timing-merge` (bench `+test=workload`, DECODE_CYCLES register) |
| RM throughput | at most 64 cycles | 45 cycles | `rtl-timing-merge` |
| Bench runs, pass and time | all pass, under 40 s together | 14 items pass in `signoff-pass16` with 19.6 s of simulation; 37.2 s on `d3c2546` in `make test` beside two layout runs, 38 to 42 s on earlier commits with the load of the machine | `signoff-pass16`, `rtl-pass16-function`, `tb/README.rst` |
| Line and branch coverage | at least 90% | 99.8% and 98.9% on `d3c2546` | `signoff-pass16`, `rtl-pass16-function` |
| Mutants caught, all and control | at least 85% and 70% | 93.3% (28 of 30) and 95% (19 of 20) on `d3c2546`; survivors 2, 25 and 97 argued in `tb/README.rst` | `signoff-pass16`, `rtl-pass16-function` |
| Gate-level bench, synthesized and final netlists | pass from random starts and all ones | 20 of 20 runs pass on the routed sixteenth pass's netlists | `signoff-pass16` |
| Four-state reset check (Icarus) | no unknown control output or register | pass | `tests/xcheck/run.sh` (`rtl-front-paths`, `rtl-polar-paths`) |
| Planned size | at most 165,000 cells (1.5 times 110,000), buffers and ties aside | 154,105 logic cells (169,458 with buffers and ties), 19,949 registers on the sixteenth pass's synthesis | `signoff-pass16` (`size`) |
| Die outline | at most 353.16 x 236.52 um (the outline at RTL freeze) | 353.160 x 236.520 um on the sixteenth pass; the fifteenth stood on 359.640 x 240.840 um | `flow-pass16` |
| Core clock at SS, 0.63 V, 100 C with OCV, placed | 1.111 ns | WNS +0.0 ps after the placement's repair and -19.0 ps, TNS -0.12 ns after legalisation (ideal clocks) on the sixteenth pass | `flow-pass16` |
| Core clock at SS after the tree and at global route | 1.111 ns | sixteenth pass: -1.5 ps, TNS -4.8 ps after the tree and its repairs; -33.3 ps, TNS -0.08 ns after the repairs at global route in one session (open); the fifteenth read -270.1 ps once routed whole | `flow-pass16`, `flow-pass16-grt`, `flow-pass15-grt-full` |
| Core clock routed, both modes, SS, TT and FF | setup and hold met | sixteenth pass: func setup -155.4 ps at SS (1,472 of 43,128 endpoints, 51.8 ns), +68.8 ps at TT, +187.6 ps at FF; shift setup met; hold +15.2 ps at SS, +1.6 ps at TT, -5.1 ps at FF (2 scan inputs) in both modes; removal of `rst_n` at the core reset synchroniser -44.7 ps at SS, -36.0 at TT, -29.0 at FF in shift (open); the fifteenth read -345.0 ps and hold -39.1 ps | `signoff-pass16`, `signoff-pass15` |
| Utilization of the L | 52% fixes the L at RTL freeze | 31,254.6 um2 at freeze fills 51.99% of the L's 60,118.3 um2 core; the sixteenth pass's netlist fills 53.68% of it | `flow-pass16` (`scripts/checks/utilization.tcl`) |
| Static IR drop, floorplan estimate | at most 2% per rail | 0.99% VDD, 1.50% VSS on the frozen outline | `flow-pass16-bumps` (estimate, `make bumps`) |
| Static IR drop at sign-off, every SRAM at 4 mW | at most 2% per rail | VDD 2.08% (14.6 mV), VSS 2.77% (19.4 mV) at 106.6 mW, both at `u_psum_mem1` (FAIL, open); the eleventh pass in its larger outline read 1.80% and 1.20% | `signoff-pass16`, `signoff-pass11` |
| SLVT share | at most 35% of cells | 9.7% on the routed sixteenth pass (27,796 LVT, 130,157 RVT, 17,017 SLVT) | `flow-pass16-route` (`scripts/checks/slvt_share.tcl` on its final database) |
| Scan chains | one domain each, under 1,400 flops | 15 of at most 1,317 flops on clk, 1 of 199 on apb_pclk, 19,945 flops on the routed sixteenth pass | `flow-pass16-route` |
| Scan shift through every chain | every chain passes | 16 of 16 chains, 19,945 flops, on the routed sixteenth pass's netlist | `flow-pass16-route` (`scripts/scan_shift.sh`) |
| Clock tree, core_clk insertion and skew at SS | insertion at most 350 ps | sixteenth pass routed and extracted: 516.0 ps, skew 90 ps, an `m_axis_dec` register 31.3 ps from its interface's mean (limit 30) (FAIL, open); 483.7 ps on the tree stage's own estimate; the fifteenth read 656.9 ps and 221 ps; sign-off's clock check (port skew, TT slew 33.4 ps) passes | `flow-pass16-route`, `flow-clock-tree-check`, `signoff-pass16` |
| Hold at FF after the tree and at global route | 0 ps | sixteenth pass: +6.1 ps with 2,294 hold buffers after the tree; -9.6 ps at global route, where the hold repair stopped within its margin after 4 buffers; -5.1 ps routed (open) | `flow-pass16`, `flow-pass16-grt`, `signoff-pass16` |
| Global routing overflow | none | 5 at the first route and 4 after the repairs on the sixteenth pass, 2.10 m of wire (open); 37 on the fifteenth | `flow-pass16-m6`, `flow-pass16-grt`, `flow-pass15-grt-full` |
| Detailed routing | no violation | 45 after the stage's rounds on the sixteenth pass (18 shorts and cut shorts, 10 metal spacing), in 2,967 s; the fifteenth left 23 (open) | `flow-pass16-route`, `flow-pass15-route` |
| Equivalence and RTL proofs | pass | on the routed sixteenth pass: `equiv` 6 of 6 items; `rtl` passes when run alone, with 1 of 63,717 compare points on 20,000 random cycles, and stopped for memory in the whole run | `signoff-pass16`, `signoff-pass16-rtl` |
| Whole sign-off run on a routed database | SIGNOFF PASS | sixteenth pass: SIGNOFF OPEN with three jobs, 23 checks pass; ir, slack, electrical, lvs, routing and record open; the first run with six jobs was SIGNOFF FAIL on stale pending rows and an rtl stopped for memory | `signoff-pass16b`, `signoff-pass16` |

Runs are listed in `runs/runs.csv`. The second pass carries the RTL of commit `8810aef` and the
outline of the freeze. The fourth and fifth carry the RTL of commit `d99bffa`, and the sixth that of
commit `b169ae6`, on the outline before this commit's. The seventh carries the RTL of commit
`d5b6cb8`, the eighth that of commit `bb7e515`, the ninth that of commit `4bcdce0`, the tenth that
of commit `6408cd2`, with the LLR select split only, the eleventh to thirteenth that of commit
`736fb97`, the fourteenth that of commit `c181bd0` (the LLR quarter layout), the fifteenth that of
commit `f4d27d3`, and the sixteenth this commit's RTL. The twelfth to sixteenth carry this commit's
channel blockages. The seventh to fifteenth stand on an outline of 359.640 x 240.840 um, sized from
a later netlist, and the sixteenth on the outline of the freeze with the history memory in the upper
arm. The eighth and ninth were synthesized without `-nofsm`, and their tree stages ran without this
commit's tree cells. Every SRAM has a typical Liberty view only, so every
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

- Setup at SS. 1,472 endpoints of the polar decoder miss by up to 155.4 ps on the routed sixteenth
  pass, most of them lane operand and control registers, path metrics and the survivor sort. The
  worst path leaves the pointer table's `own_select[1]` through five load buffers and a 236.7 ps
  wire into lane 1, and its capture clock arrives 47.6 ps before its launch clock.
- Clock tree. Routed, `core_clk` has 516.0 ps of insertion delay against the 350 ps limit. Most of
  it is depth: 11 to 16 cells from the port to a register, with a tree of its own under every
  gate. `flow/patches/tree-stage.patch` lets the gate clones drive their registers and reads
  456.9 ps at its first global route, still over the limit (`runs/flow-clock-tree.rst`). It is not
  in the flow yet, so that the committed flow builds the sixteenth pass. The project's clock-tree
  check had timed the tree stage's estimate without clock wires (340 ps where the wires give
  483.7 ps). It now propagates the clocks first.
- Detailed routing left 45 violations, which give the 11 LVS shorts and the routing check's 14
  shorts. They lie over the pin edge of `u_llr_mem0` on M6, beside `u_llr_mem2` and at one gate
  clone's leaf net. A second detailed route in a new session ended at 54 (`flow-pass16-route-again`).
- Post-route ECO. `flow/eco.tcl` extracts the routed design, gives every tie load a tie cell of its
  own, repairs slew and hold, and routes the changed nets again. On the sixteenth pass its
  detailed route reported 5.5 million violations half way through its first round and was
  stopped, as on the eleventh pass, so it is not a stage of the flow. Which step breaks the routed
  wires is not known. The electrical misses (a tie net across the die at 7.12 ns, 2,659 slew pins
  at SS), hold at FF (-5.1 ps) and the removal of `rst_n` in shift (-44.7 ps) wait for it. The
  script's earlier form, tried on the eleventh pass's routed database, is that of commit
  `6b63135` (`runs/flow-pass14.rst`).
- Static drop. VDD 2.08% and VSS 2.77% at `u_psum_mem1` against the east edge, 47 um from the last
  VSS bump column. The bump grid drops the next column, whose pad would leave the frozen outline,
  and the floorplan's estimate read 0.99% and 1.50%.
- The whole sign-off run needs about 25 GB for the command itself once `rtl` has run, so it was
  given three jobs. With four the kernel ended it for memory. No run has used `--record` yet.
- The hand-off views were written on the routed pass and have not been read by a tool at the
  integrator's level.
- The bench's runs take 37.2 s together on the current RTL in `make test` beside two layout runs,
  against the 40 s that the specification allows, and have taken up to 42 s on a loaded machine
  (`runs/bench-time.rst`).
- One mutant of the settings mend survives by reasoning: setting `set_req_seen_low` on a high
  request instead of a low one only adds one handshake after each reset, and the interface gives no
  settings latency that a test could hold it to (`runs/bench-settings-reset.rst`).
- The two-block traceback mend takes the CRC length from A, rebuilt from the descriptor's `A_r` and
  filler, while `polar_decoder` reads the header's `crc` field. They agree only because the header
  checks tie `crc` to A.
- The model's frozen sets rank leaves by polarization weight, not by the reliability sequence of
  38.212, so the test of a parity-check name on a frozen leaf uses names chosen to show the fault
  on the model's sets (405, 407 and 39 in place of 387, 407 and 39).
- The four-state reset check does not judge the counter registers, whose copy handshake starts from
  unknown flops on both sides; the gate-level bench covers them from random starts.
- `make signoff` has not run from a clean checkout as one command. The sixteenth pass's global
  placement, placement repair, tree, global route and detailed route took 238, 835, 589, 2,817
  and 2,967 s, and its whole sign-off run 59 minutes with six jobs.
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
`.ci/run` calls it. On the landing of commit `76e03cb` CI passed in 1,669 s (28 minutes), against
the 20 that CI aims at.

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
