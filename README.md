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

The design is **not signed off**. The current pass is the sixteenth (`runs/flow-pass16.rst`), on
the RTL of commit `d3c2546`: the parity-check names that the interface says are ignored no longer
count or act in `front_ctrl` and `polar_decoder`, the traceback of two-block jobs of 20 to 38 bits
starts at `K_r - 1`, and after a core reset the core takes only a settings transfer started after
it. It stands in the outline fixed at RTL freeze, 353.160 x 236.520 um, which its netlist fills to
53.68%. It has been placed, its tree built and its global route repaired; it has not been routed in
detail, and no sign-off run has judged it.

- The history memory stands in the north-east corner of the upper arm. On the south edge it stood
  across the lanes' band, 1,355 nets had to cross it on M6 alone, and lane nets detoured round it.
- M6 keeps all its tracks at global route. The first route then read -330.9 ps and 5 overflow,
  against -547.3 ps and 51 with M6 derated by 0.15 (`flow-pass16-m6`).
- The repairs at global route, in one session, reach -33.3 ps (TNS -0.08 ns), hold -9.6 ps at FF
  and 4 overflow (`flow-pass16-grt`). The same stage with the history memory on the south edge and
  M6 derated ended at -198.9 ps and 110 overflow (`flow-pass16-south`).

The last routed pass is the fifteenth, in the larger outline (359.640 x 240.840 um) on the RTL
before the mends. Its sign-off run (`signoff-pass15`, in four groups) passed size, structure,
design, equiv, crossings, placement, grid, parasitics, power and corners, and left slack (func setup
-345.0 ps at SS), electrical, lvs (3 shorts) and routing (4 shorts) open. Those figures are kept in
the table below and in `signoff/pending` as the last sign-off measurements; they describe neither
the current RTL nor the current outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Polar throughput, N = 1,024, A = 500 | at most 4,600 cycles | 4,090 cycles | `rtl-timing-merge` (bench `+test=workload`, DECODE_CYCLES register) |
| RM throughput | at most 64 cycles | 45 cycles | `rtl-timing-merge` |
| Bench runs, pass and time | all pass, under 40 s together | 14 items pass; 37.2 s on `d3c2546` beside two layout runs, 38 to 42 s on earlier commits with the load of the machine | `rtl-pass16-function`, `tb/README.rst` |
| Line and branch coverage | at least 90% | 99.8% and 98.9% on `d3c2546`; on `f4d27d3` 3,566 of 3,572 lines and 1,457 of 1,473 branches, the counters' carry terms into bytes 1 and 2 among those not reached | `rtl-pass16-function`, `rtl-counter-flags` |
| Mutants caught, all and control | at least 85% and 70% | 93.3% (28 of 30) and 95% (19 of 20) on `d3c2546`; survivors argued in `tb/README.rst` | `rtl-pass16-function`, `bench-clear-sweep-mutants` |
| Gate-level bench, synthesized and final netlists | pass from random starts and all ones | 20 of 20 runs pass on the routed eleventh pass's netlists | `signoff-pass11` |
| Four-state reset check (Icarus) | no unknown control output or register | pass | `tests/xcheck/run.sh` (`rtl-front-paths`, `rtl-polar-paths`) |
| Planned size | at most 165,000 cells (1.5 times 110,000), buffers and ties aside | 153,442 cells (168,361 with buffers and ties), 20,186 flops | `flow-pass4` (`signoff run --only size` on its synthesis) |
| Die outline | at most 353.16 x 236.52 um (the outline at RTL freeze) | 353.160 x 236.520 um on the sixteenth pass; the fifteenth stood on 359.640 x 240.840 um | `flow-pass16` |
| Core clock at SS, 0.63 V, 100 C with OCV, placed | 1.111 ns | WNS +0.0 ps after the placement's repair and -19.0 ps, TNS -0.12 ns after legalisation (ideal clocks) on the sixteenth pass | `flow-pass16` |
| Core clock at SS after the tree and at global route | 1.111 ns | sixteenth pass: -1.5 ps, TNS -4.8 ps after the tree and its repairs; -33.3 ps, TNS -0.08 ns after the repairs at global route in one session (open); the fifteenth read -270.1 ps once routed whole | `flow-pass16`, `flow-pass16-grt`, `flow-pass15-grt-full` |
| Core clock routed, both modes, SS, TT and FF | setup and hold met | fifteenth pass: func setup -345.0 ps at SS (2,479 endpoints), -103.2 ps at TT, met at FF; shift setup met; hold -26.5 ps at SS, -33.0 at TT, -39.1 at FF in both modes; removal of `apb_presetn` -24.0 ps at SS in shift (open); the eleventh read -1,055.5 ps and hold -246.3 ps | `signoff-pass15`, `signoff-pass11` |
| Utilization of the L | 52% fixes the L at RTL freeze | 31,254.6 um2 at freeze fills 51.99% of the L's 60,118.3 um2 core; the sixteenth pass's netlist fills 53.68% of it | `flow-pass16` (`scripts/checks/utilization.tcl`) |
| Static IR drop, floorplan estimate | at most 2% per rail | 0.99% VDD, 1.50% VSS on the frozen outline | `flow-pass16-bumps` (estimate, `make bumps`) |
| Static IR drop at sign-off, every SRAM at 4 mW | at most 2% per rail | VDD 1.80% (12.6 mV), VSS 1.20% (8.4 mV), at 106 mW | `signoff-pass11` |
| SLVT share | at most 35% of cells | 10.8% on the routed fifteenth pass (28,288 LVT, 128,550 RVT, 18,989 SLVT) | `flow-pass15-route` (`scripts/checks/slvt_share.tcl` on its final database) |
| Scan chains | one domain each, under 1,400 flops | 15 of at most 1,317 flops on clk, 1 of 199 on apb_pclk, 19,945 flops on the sixteenth pass | `flow-pass16` |
| Scan shift through every chain | every chain passes | 16 of 16 chains, 19,941 flops, on the routed fifteenth pass's netlist | `flow-pass15-route` (`scripts/scan_shift.sh`) |
| Clock tree, core_clk insertion and skew at SS | insertion at most 350 ps | sixteenth pass: 340 ps, skew 98 ps on the placement estimate after the tree, 505.1 ps, skew 79 ps on its global routes (FAIL, open); routed and extracted, fifteenth pass: 656.9 ps, 221 ps skew | `flow-pass16`, `flow-pass16-grt`, `flow-pass15-clocks` |
| Hold at FF after the tree and at global route | 0 ps | sixteenth pass: +6.1 ps with 2,294 hold buffers after the tree; -9.6 ps at global route, where the hold repair stopped within its margin after 4 buffers (open) | `flow-pass16`, `flow-pass16-grt` |
| Global routing overflow | none | 5 at the first route and 4 after the repairs on the sixteenth pass, 2.10 m of wire (open); 37 on the fifteenth | `flow-pass16-m6`, `flow-pass16-grt`, `flow-pass15-grt-full` |
| Detailed routing | no violation | 23 after the stage's rounds on the fifteenth pass (14 metal spacing, 4 shorts on M2), against 2,679 on the eleventh (open) | `flow-pass15-route` |
| Equivalence and RTL proofs | pass | on the eleventh pass's tree database, with the constant `scan_out[0]` net renamed as the finishing stage does: `equiv` 6 of 6 items, `rtl` every proof item (63,672 compare points, one of them on 20,000 random cycles) | `signoff-pass11-tree` |
| Whole sign-off run on a routed database | SIGNOFF PASS | fifteenth pass, in groups: size, structure, design, equiv, crossings, placement, grid, parasitics, power and corners pass; slack, electrical, lvs (3 shorts) and routing (4 shorts) open; ir, clocks, sdc, constrained, exceptions, macros, gatesim and drc stopped unfinished, rtl not run (open); the eleventh pass's whole run was SIGNOFF FAIL | `signoff-pass15`, `signoff-pass11` |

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

- Detailed routing, fill, the GDS and the whole sign-off run of the sixteenth pass. Its global
  route after repair (`5_1_grt.odb` of `flow-pass16-grt`) reads -33.3 ps, hold -9.6 ps at FF and
  4 overflow, all on the router's estimate. A probe of its detailed routing was stopped after the
  first round, at 92,554 violations (`flow-pass16-drt-probe`). The fifteenth pass lost 75 ps from global route to the
  sign-off timing of its routed database, so setup is not yet closed.
- Clock tree. On the routed fifteenth pass `core_clk` reached its registers at 399 to 620 ps, with
  656.9 ps of insertion delay against the 350 ps limit and 221 ps of skew, where the tree stage's
  estimate had read 339 ps and 96 ps. The sixteenth pass has the gate clones cut at memories and no
  memory across the lanes' band, and its estimate reads 340 ps and 98 ps, but on its global routes
  the same tree reads 505.1 ps of insertion and 79 ps of skew, so the tree is built against clock
  wires far lighter than the routes give it.
- The hand-off views (`make views`) are written from the routed parasitics read back, in the
  functional mode's constraints, with each mode's SDC resolved; the script has run only on a placed
  database, without extraction, so its models on a routed pass are still to be seen.
- Post-route ECO. `flow/eco.tcl` extracts the routed design as sign-off does, but its detailed
  route in a new session takes up every net again, so it is not yet a stage of the flow. It stays
  in the tree outside the build and CI, and runs as committed at `6b63135` on the eleventh pass's
  routed database (`runs/flow-pass14.rst`).
- Sign-off on the fifteenth pass left slack, electrical (2,476 slew pins at SS), lvs and routing
  open. Its drop, clocks, sdc, constrained, exceptions, macros, gate-level bench and DRC checks
  were stopped unfinished, and `rtl` was not run. No run has used `--record` yet.
- The bench's runs take 37.2 s together on the current RTL beside two layout runs, against the 40 s
  that the specification allows, and have taken up to 42 s on a loaded machine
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
