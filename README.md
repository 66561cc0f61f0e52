# Beguine-PUCCH

Beguine-PUCCH is a 5G NR PUCCH format 2 and 3 UCI decoder with four-antenna spatial combining. It
applies the channel estimator's MMSE-IRC weights, undoes format 3's transform precoding, descrambles
to 6-bit QPSK LLRs, recovers the mother code of each code block and decodes it with an RM(32,K)
decoder or a CRC-aided list-8 polar decoder. It is hardened as one flat ASAP7 block,
`pucch_decoder`, at 900 MHz, with nine SRAM macros in an L-shaped outline.

![Placed design](doc/images/placed.png)

The picture is the placed database of run `flow-place-first` (`runs/flow-place-first.rst`): the L with the estimator's notch at the top right, the channel buffers on the west edge, the LLR memories and the history memory along the south edge, and the partial-sum memories against the notch wall.

## Status

The design is **not signed off**. The RTL is complete at full size and passes its testbench, and the
flow reaches placement. Clock tree, routing and the whole sign-off run have not been done.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Polar throughput, N = 1,024, A = 500 | at most 4,600 cycles | 4,052 cycles | `signoff-bench9` (bench `+test=workload`, DECODE_CYCLES register) |
| RM throughput | at most 64 cycles | 44 cycles | `signoff-bench9` |
| Stall test, 30% stalls and back-pressure, bit-exact | pass | pass (two seeds) | `signoff-bench9` |
| Bench runs (ten) | all pass | all pass | `signoff-bench9` |
| Line and branch coverage | at least 90% | 99.8% and 99.1% | `signoff-cov1` |
| Mutants caught, all and control | at least 85% and 70% | 83% (25 of 30) and 95% (19 of 20) | `signoff-function` of `make function` on 9b9b89d (open) |
| Four-state reset check (Icarus) | no unknown control output | pass | `tests/xcheck/run.sh` |
| Core clock at SS, 0.63 V, 100 C with OCV | 1.111 ns | placed WNS -277 ps, TNS -625 ns (ideal clocks) | `flow-place-first` (open) |
| Hold at FF before the clock tree | 0 ps | -5 ps | `flow-place-first` (open) |
| Planned size | 110,000 cells, 1.5 times allowed | 207,199 synthesized cells, 18,156 flops | `flow-place-first` (open) |
| Utilization of the L (outline not frozen) | 52% | 51.99% of 67,226 um2; box 372.600 x 249.480 um, notch 186.300 x 124.740 um | `make ci-flow` on a clean clone |
| Static IR drop, floorplan estimate | at most 2% per rail | 1.04% VDD, 0.65% VSS | `flow-ir-floorplan` (estimate) |
| SLVT share | at most 35% of cells | 12.4% placed | `flow-place-first` |
| Scan chains | one domain each, under 1,400 flops | 15 of 1,206 on clk, 1 of 199 on apb_pclk | `make ci-flow` on a clean clone |
| Hold at FF, routing, DRC, LVS, signoff IR | pass | not run | |

The bench figures come from commit `2a819f2`, coverage from `db0764e`, and the placement figures from
the RTL before commit `d26b289`; the DECODE_CYCLES register and the sixteen scan chains came after
that placement. CI places
without timing weights to stay near 15 minutes, so its placement is for the checks only. Every SRAM has a typical Liberty view only, so every timing
figure that crosses a macro is an estimate.

## What is open

- Setup timing at placement misses the 1.111 ns period by 277 ps. Of 6,431 failing endpoints,
  4,293 are in the polar lanes, whose f/g chain needs another pipeline register (an RTL change).
- The synthesized netlist holds about 212,000 cells and 18,100 flops, against the plan's 55,000 cells
  and the specification's planned 110,000. The polar lanes, the RM transform, the inverse DFT's word
  slots and the weight table are larger than planned.
- The mutant score is below its bar; the survivors are listed in `signoff/pending`.
- Format 3 jobs fill the channel buffer more slowly than the polar decoder decodes, so a stream of
  large format 3 jobs is limited by the front end, not by the decoder (`doc/units/deprecoder.rst`).
- Clock tree, routing, GDS, the hand-off views and a whole sign-off run are not done.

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

It runs the model's self-tests, `signoff run signoff/pucch_decoder.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run
--early` on the placed database, and the project's floorplan and scan checks. `.ci/run` calls it. On a clean clone of commit `df5d780` it passed in 41 minutes (18 of them in the
mutant check).
`make place` builds through detailed placement.
