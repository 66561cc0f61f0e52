# Beguine-PUCCH

Beguine-PUCCH is a 5G NR PUCCH format 2 and 3 UCI decoder with four-antenna spatial combining. It
applies the channel estimator's MMSE-IRC weights, undoes format 3's transform precoding, descrambles
to 6-bit QPSK LLRs, recovers the mother code of each code block and decodes it with an RM(32,K)
decoder or a CRC-aided list-8 polar decoder. It is hardened as one flat ASAP7 block,
`pucch_decoder`, at 900 MHz, with nine SRAM macros in an L-shaped outline.

![Placed design](doc/images/placed.png)

The picture is the placed database of run `flow-pass2` (`runs/flow-pass2.rst`), drawn
without the supply mesh by `make placed-image`: the L with the estimator's notch at the top right,
the channel buffers on the west edge, the history memory and the four LLR memories along the south
edge, and the partial-sum memories under the notch.

## Status

The design is **not signed off**. The RTL is frozen and passes its testbench. The second pass
(`runs/flow-pass2.rst`) placed the full netlist at -312 ps, built the clock tree with every hold
miss repaired, and routed it globally with 10,442 overflow left beside the partial-sum memories.
Detailed routing ended its first round with 153,076 violations and was stopped in its second, so
no routed database, GDS or whole sign-off run exists yet.
Global placement starts by removing ABC's synthesis buffers, which halved the wire
(`runs/flow-place-buffers.rst`), and the tree stage now orders the scan chains by clock leaf
(`runs/flow-cts-tree.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Polar throughput, N = 1,024, A = 500 | at most 4,600 cycles | 4,087 cycles | `ci-5c6a785` (bench `+test=workload`, DECODE_CYCLES register) |
| RM throughput | at most 64 cycles | 45 cycles | `ci-5c6a785` |
| Bench runs, pass and time | all pass, under 40 s together | 14 items pass; 54 s (open) | `bench-final2` |
| Line and branch coverage | at least 90% | 99.9% and 99.1% | `ci-5c6a785` |
| Mutants caught, all and control | at least 85% and 70% | 83% (25 of 30) and 95% (19 of 20) (open) | `ci-5c6a785` |
| Gate-level bench, synthesized netlist | pass from random starts and all ones | pass (10 runs) | `gatesim-apb-reset` |
| Four-state reset check (Icarus) | no unknown control output or register | pass | `tests/xcheck/run.sh` (`gatesim-apb-reset`) |
| Planned size | at most 165,000 cells (1.5 times 110,000) | 160,083 cells, 18,985 flops | `make synth` on `acbba29` |
| Core clock at SS, 0.63 V, 100 C with OCV, placed | 1.111 ns | WNS -312 ps, TNS -534 ns (ideal clocks) (open) | `flow-pass2` |
| Core clock at SS after the tree and at global route | 1.111 ns | WNS -504 ps, then -569 ps; TNS -971 ns, then -1,308 ns (open) | `flow-pass2` |
| Hold at FF before the clock tree | 0 ps | -11 ps | `flow-place-frozen` |
| Utilization of the frozen L | 52% at the floorplan | 51.80% of 60,118.3 um2; 58.3% after scan swap and repair | `ci-flow-835f262`, `flow-place-frozen` |
| Static IR drop, floorplan estimate | at most 2% per rail | 0.89% VDD, 0.67% VSS | `flow-ir-floorplan` (estimate) |
| SLVT share | at most 35% of cells | 11.5% placed | `flow-place-frozen` |
| Scan chains | one domain each, under 1,400 flops | 15 of at most 1,253 flops on clk, 1 of 199 on apb_pclk | `ci-flow-835f262` |
| Scan shift through every chain | every chain passes | 16 of 16 on the stitched placement | `flow-cts-first` |
| Clock tree, core_clk insertion and skew at SS | insertion at most 350 ps | up to 719 ps at the registers, clone gates at 201 ps (open) | `flow-pass2` |
| Hold at FF after the tree | 0 ps | -140 ps on 3,003 endpoints before repair; 8,601 hold buffers, none left at the tree; -182 ps at global route (open) | `flow-pass2` |
| Global routing overflow | none | 10,442 after five rounds at 0.10 (M2 to M7 at 33% of capacity, 2.0 m of wire) (open) | `flow-pass2` |
| Detailed routing | no violation | 153,076 after the first round; run stopped in the second (open) | `flow-pass2` |
| DRC, LVS, sign-off IR, hold after routing | pass | not run | |

Runs are listed in `runs/runs.csv`. `ci-5c6a785` is `make ci` on a clean clone of commit `5c6a785`.
Since then the combiner's product takes two cycles, and the bench leaves out jobs that another run
already checks. The bench, coverage and mutant runs of both changes gave the same results (lines
99.876%, branches 99.061%, 25 of 30 and 19 of 20), those of the bench on `6738118` being
`signoff-cov` and `signoff-mut-a` (`runs/bench-time.rst`). The placement figures of
`flow-place-buffers` come from the RTL before the combiner change, with this commit's placement
scripts. Every SRAM has a typical Liberty view only, so every timing
figure that crosses a macro is an estimate.

## RTL freeze

The RTL is frozen from commit `4fa9394`. The outline is sized from the cell and macro area measured on
the netlist of that RTL, 31,254.6 um2 (`frozen_area_um2` in `flow/settings.tcl`), at 52% utilization
of the L's core:

| Figure | Value |
|---|---|
| cell and macro area at freeze | 31,254.6 um2 (11,303 um2 of it in the nine macros) |
| bounding box | 353.160 x 236.520 um (83,529.4 um2) |
| notch, top right | 176.580 x 118.260 um (20,882.4 um2) |
| die area of the L | 62,647.1 um2 |
| core of the L | 60,118.3 um2 |

Three RTL changes came after the freeze, each for a reason from a report:

- `front_ctrl` registers the flag word's popcount before the information-leaf sum, because unit
  synthesis showed its worst path 328 ps over the period (`doc/spec.rst`, Size).
- `apb_regs` clears its write guard while the reset synchronizer holds the reset, because the
  gate-level bench from random starts read LLR_SHIFT as 0x0c12 after reset (`runs/gatesim-apb-reset.rst`).
- The combiner's Booth product is split over two cycles at the carry-save words, because the placed
  design's worst path ran through it (-1,007 ps, `runs/flow-place-frozen.rst`). Unit slack went from
  +75 to +161 ps for 218 more cells and 332 more flops. Port latency grows by one cycle
  (`polar1024_port_cycles` 6,011, `rm_port_cycles` 63).

## What is open

- Routing. Global routing leaves 10,442 overflow, nearly all beside the partial-sum memories at the
  notch's inner corner (x 280 to 320 um, y 40 to 120 um), where the polar lanes and the LLR memories'
  read data meet the pin channel of the memory pair (`runs/flow-pass2.rst`). The channel is closed at
  the top by the notch. Detailed routing
  left 153,076 violations after its first round. Fill, the GDS, the hand-off views and the
  whole `signoff run` in both modes have not run on a routed database.
- Setup timing misses the period by 312 ps at placement and by 504 ps after the tree. Inside the
  polar decoder's lanes the paths are too long for the period with placement's wires. After the tree
  the clones of the unit clock gates take their clock about 520 ps ahead of the registers that
  compute `pipe_en`, because the tree builder balances below the gates. The setup repair after the
  tree did not end its first pass in 80 minutes, and the repairs at global route (over an hour for
  `repair_design` alone) were left out of this pass (`FLOW_LATE_REPAIR=0`, `FLOW_GRT_REPAIR=0`).
- Hold reads -182 ps at global route, after the tree stage left none.
- The mutant score is one short of its bar in the whole draw; the survivors and their reasons are
  in `signoff/pending` and `tb/README.rst`.
- The bench's runs take about 54 s together against the 40 s that the specification allows. Most
  of the time is the inverse DFT of format 3 jobs that no other run checks (`runs/bench-time.rst`).
- The four-state reset check does not judge the counter registers, whose copy handshake starts from
  unknown flops on both sides; the gate-level bench covers them from random starts.
- The gate-level bench has not run on a final netlist, because there is no routed database.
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
`.ci/run` calls it. On clean clones, the tests up to the mutants took 27 minutes on commit `5c6a785`
(`ci-5c6a785`, 23 of them in the mutant check), and `make ci-flow` took 54 minutes on commit
`835f262` (`ci-flow-835f262`, 14 of them in synthesis), both on a machine that was running other
flow jobs at the same time.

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
