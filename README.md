# Mothallah-BBRX

Mothallah-BBRX is the receive baseband of a 60 GHz short-range transceiver.
It takes four independent single-carrier DQPSK streams at 3.456 GBd from the
PHY, decodes each stream's 672-bit LDPC codewords (rates 1/2 and 3/4) with a
layered bit-flipping decoder, realigns the streams by frame and delivers one
merged, CRC-checked payload stream over 64-bit AXI4-Stream, with an APB
register file. It is built in ASAP7 at a 1.152 GHz core clock as a top
(`bbrx_top`) with four copies of one hardened stream partition
(`bbrx_stream`) and six 128 x 64 SRAMs.

![Stream partition after detailed route and ECO, cells coloured by unit](runs/stream_route_03.png)

The design is **not signed off**. The table below gives the specification's
targets against the latest measured figures. Each figure names the run that
made it (`runs/runs.csv` and the records beside it). The RTL of every figure
is that of commit d619db0 (RTL freeze, below); the partition's figures come
from the build of commit c2eeb52 and its sign-off run `stream_signoff_03`.
Figures that rest on the SRAM's typical-only Liberty are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, rate 3/4, four streams | >= 20,700 Mb/s | 20,745 Mb/s | sign-off bench, `test=workload` |
| Decode latency, last coded bit to first information bit | <= 28 cycles | 15 cycles (R = 8) | `make latency` |
| Realignment skew between streams | 64 symbols | 67 symbols passed | bench `test=skew64` |
| Elastic buffer at +-300 ppm | no overflow or underflow | none | bench runs |
| Partition cells (planned) | about 24,000 | 22,968 synthesized, 25,451 placed and routed | `stream_signoff_03` |
| Top cells of its own (planned) | about 14,000 | 9,392 synthesized | `runs/top_place.rst` |
| Partition setup, SS with OCV, func and shift | >= 0 ps | +1.7 ps (extracted) | `stream_signoff_03` |
| Partition hold, FF | >= 0 ps | +9.1 ps (extracted) | `stream_signoff_03` |
| Partition slew, capacitance | Liberty's limits | 4 load pins of one net 1.4 to 3.4 ps over 320 ps | `stream_signoff_03`, `signoff/pending` |
| Top setup / hold, SS / FF | >= 0 ps | +30.1 / +13.2 ps after global route (estimate); not yet extracted | `runs/top_backend.rst` |
| rx_clk skew / insertion from the partition pin | 80 ps / 350 ps | 3.2 ps / 75.9 ps at SS | `make stream-clock-report-final` |
| core_clk skew across the hierarchy / insertion | 100 ps / 600 ps | 70.6 ps / 472.6 ps at SS after global route (estimate from the partition's view) | `runs/top_backend.rst` |
| Gray pointer bit-to-bit skew / delay | 120 ps / 600 ps | 35.3 ps / 209.9 ps (extracted) | `runs/gray_skew.rst` |
| SLVT share of cells | <= 35% | 9.5% (partition) | `make stream-slvt` |
| Starting utilization, partition / top logic | 52% / 54% | 51.2% / 53.9% | `doc/floorplan.rst` |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.23% / not yet measured | `stream_signoff_03` |
| DRC, LVS, routing | clean | partition clean (0 judged DRC markers, no open); top not yet routed | `stream_signoff_03` |
| Coverage, lines and branches | >= 90% | 99.2% / 98.9% (partition), 99.3% / 99.0% (top) | `runs/coverage.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and
its cases, the RTL of both levels at full size, the top-level testbench
(bench, coverage, gate-level simulation and mutants pass), the constraints
by mode, the flow of both levels from synthesis to GDS, the partition's
hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF), the scan
chains with their shift simulation, the own checks in `make signoff`, and
CI.

The partition's full sign-off run passes every check but electrical: four
load pins of one decoder net stay up to 3.4 ps over the 320 ps slew limit,
because their driver is already the fastest Vt of its size and the
routed-database ECO keeps to Vt swaps. The top's detailed route, final stage, GDS and full sign-off run, flat timing across the hierarchy and the top's IR drop are open: the top's detailed route was rerun in this pass and had not converged when these figures were taken. Every open item stands in
`signoff/pending` with its figure or the reason it has none.

RTL freeze is declared at commit d619db0, whose RTL (`rtl/`, `macros/`)
every figure above uses. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
and Python 3 with NumPy.

## Test command

    .ci/run

It installs what it needs and runs `make ci-checks`: the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, the
partition's flow through global placement with the floorplan check and
`signoff run --early`, the top's early run on its synthesized netlist, the
reference model's checks, a regeneration check of the cases and the decode
latency bench.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs the
sign-off command on each and then the project's own checks: the scan flush
of every chain at both levels, the four-state reset simulation, the decode
latency, Gray pointer skew, SLVT share, the floorplan checks, clock skew and
insertion per level and across the hierarchy, and flat timing. Each step's
verdict is a line of `build/own/summary.txt`. It takes several hours. It has
not yet run as a whole: its steps for the partition ran one by one
(`runs/own_checks.rst`), and those for the top wait for the top's route.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural model of the SRAM macro |
| `tb/`, `tests/` | top-level testbench; latency, reset and scan benches; `tests/cases/` holds the model's vectors |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | synthesis settings and the project's Tcl stages; `flow/*.mk` hold the make targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Main make targets

| Target | What it does |
|---|---|
| `make bench` | sign-off command's function checks at both levels |
| `make cases` | regenerate `tests/cases/` from the model |
| `make stream-gds`, `make stream-handoff` | partition to GDS and its views for the top |
| `make top-gds` | top to GDS, with the partition's GDS merged |
| `make stream-signoff` | full sign-off run of the partition |
| `make signoff` | both levels from a clean checkout, sign-off runs and own checks |
| `make flat-timing`, `make clock-hierarchy` | flat timing and clock trees across the hierarchy |
| `make latency`, `make xcheck`, `make scan-stream`, `make scan-top` | own checks |
