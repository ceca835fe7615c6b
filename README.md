# Mothallah-BBRX

Mothallah-BBRX is the receive baseband of a 60 GHz short-range transceiver.
It takes four independent single-carrier DQPSK streams at 3.456 GBd from the
PHY, decodes each stream's 672-bit LDPC codewords (rates 1/2 and 3/4) with a
layered bit-flipping decoder, realigns the streams by frame and delivers one
merged, CRC-checked payload stream over 64-bit AXI4-Stream, with an APB
register file. It is built in ASAP7 at a 1.152 GHz core clock as a top
(`bbrx_top`) with four copies of one hardened stream partition
(`bbrx_stream`) and six 128 x 64 SRAMs.

![Top level after placement: four partitions on the south edge, SRAMs and top logic in the north band](runs/top_place_04.png)

The design is **not signed off**. The table below gives the specification's
targets against the latest measured figures. Each figure names the run that
made it; the partition's RTL is that of commit 911da52 and the top's that of
commit d619db0, and the README itself stands at the commit that carries it.
Figures that rest on the SRAM's typical-only Liberty or on the partition's
abstract are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, rate 3/4, four streams | >= 20,700 Mb/s | 20,745 Mb/s | bench `test=workload` |
| Decode latency, last coded bit to first information bit | <= 28 cycles | 15 cycles (R = 8) | `make latency` |
| Realignment skew between streams | 64 symbols | 67 symbols passed | bench `test=skew64` |
| Elastic buffer at +-300 ppm | no overflow or underflow | none | bench runs |
| Partition cells (planned) | about 24,000 | 22,968 synthesized, 25,415 after global route | `runs/stream_synth.rst`, `runs/stream_route.rst` |
| Top cells of its own (planned) | about 14,000 | 9,392 synthesized | `runs/top_place.rst` |
| Partition setup, core_clk, SS with OCV | >= 0 ps | +2.3 ps after global route and repair | `runs/stream_route.rst` |
| Partition hold, FF | >= 0 ps | +10.1 ps after global route and repair | `runs/stream_route.rst` |
| Top setup, core_clk, SS with OCV | >= 0 ps | -65.6 ps after placement (estimate) | `runs/top_place.rst` |
| rx_clk skew / insertion from the partition pin | 80 ps / 350 ps | 1.8 ps / 76 ps | `runs/stream_cts.rst` |
| core_clk skew across the hierarchy / insertion | 100 ps / 600 ps | inside the partition only: 46.7 ps / 344 ps | `runs/stream_cts.rst` |
| Gray pointer bit-to-bit skew / delay | 120 ps / 600 ps | 36.2 ps / 211.6 ps (placed) | `runs/gray_skew.rst` |
| SLVT share of cells | <= 35% | 2.9% (partition) | `runs/stream_route.rst` |
| Starting utilization, partition / top logic | 52% / 54% | 51.2% / 53.9% | `doc/floorplan.rst` |
| Static IR drop, partition / top | 1.0% / 1.5% | not yet measured | - |
| DRC, LVS, routing | clean | partition routed with 0 router markers (217,414 um, DRC and LVS not yet run); top not routed | `runs/stream_route.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and
its cases, the RTL of both levels at full size, the top-level testbench
(`signoff run ... --only lock,design,bench` passes at both levels), the
constraints by mode, the flow from synthesis through placement at both
levels, the partition's clock trees, the scan chains with their shift
simulation, and CI.

Open: the partition's GDS, hand-off views and full sign-off run (its
detailed route converged with no marker at the second attempt, after the
supply straps were cut back from the pin margin); the top's clock tree,
routing and sign-off; top-level timing (-65.6 ps after placement, see
`signoff/pending`); coverage; IR drop and flat timing across the hierarchy;
RTL freeze. Every open item stands in `signoff/pending` with its figure or
the reason it has none.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy.

## Test command

    .ci/run

It installs what it needs and runs `make ci-checks`: the sign-off command's
lock, design, bench and mutant checks at both levels, the partition's flow
through global placement with the floorplan check and `signoff run --early`,
the top's early run on its synthesized netlist, the reference model's
checks, a regeneration check of the cases, the decode latency bench and the
four-state reset simulation.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural model of the SRAM macro |
| `tb/`, `tests/` | top-level testbench; latency, reset and scan benches; `tests/cases/` holds the model's vectors |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | synthesis settings and the project's Tcl stages; `flow/flow.mk` has the make targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Main make targets

| Target | What it does |
|---|---|
| `make bench` | sign-off command's function checks at both levels |
| `make cases` | regenerate `tests/cases/` from the model |
| `make stream-place`, `make top-place` | flow through detailed placement |
| `make stream-ci` | partition through global placement with its checks |
| `make latency`, `make xcheck`, `make scan-stream`, `make scan-top` | own checks |
