# Stonecrop-DCMP

Stonecrop-DCMP is the texture-page decompressor of the cockpit SoC's GPU. It
decodes 64 KB pages, compressed with the project's LZ-plus-Huffman format,
from a 256-bit AXI4 read port into two 256-bit fill ports of the adjacent
texture cache slices. Six identical lanes (`dcmp_lane`, hardened) each decode
one page at a time; the top (`dcmp_top`) dispatches pages, reads memory for
all lanes and concentrates their output. The kit is ASAP7 with the automotive
long-life grade, at 900 MHz.

![Top level, six lanes in two rows of three](doc/images/dcmp_top.png)

**The design is not signed off.** No whole sign-off run has passed at either
level. The lane's last whole run is SIGNOFF OPEN on the throughput goal alone.
The top's last whole run is SIGNOFF FAIL on one item only, a pending row for
IR drop that the run's new grid no longer needs (the row is now removed), and
open on data slew, the throughput goal and the lane's open verdict (run 007);
it has not been run again since the row went. The open items are listed in `signoff/pending` and
below.

## Targets and measured results

All figures come from run 007 on the layouts built at commit a989cba (RTL
frozen at abd797f): the lane's last whole sign-off, the top's second whole
sign-off of that run, and the project's checks (`make checks`, `make scan`,
`make xprop`) on what those two runs left.

| Target | Limit | Lane | Top |
|---|---|---|---|
| clk_core setup at SS with aging | WNS >= 0 at 1.111 ns | +62.0 ps (sign-off) | +4.6 ps (sign-off); +16.0 ps flat through both levels |
| Hold at SS and FF | >= 0 | +8.7 ps at FF, +24.2 ps at SS (sign-off) | +16.5 ps (sign-off); +8.7 ps at FF flat |
| Throughput on the reference set | 4.0 bytes a cycle a lane | 1.625 (bench), 1.98 (model): open | the same bench: open |
| Skew through the hierarchy | 100 ps | 15.3 ps inside the lane (sign-off) | 58.3 ps at SS, 52.8 ps at FF, flat over 66,526 flip-flops |
| Clock slew, every clock-tree pin | 50 ps | 40.8 ps at SS | 46.5 ps at SS |
| Data slew | 80 ps | passes (sign-off electrical) | 21 pins over at SS, worst 105.5 ps, on nets across a lane row: open |
| Non-leaf clock wire on allowed layers | 100% | 100% on M5-M6 | 100% on M6-M7 |
| Static IR drop | 1% lane, 2% top, 3% total | 0.37% | 1.94% (sign-off); 2.31% with the lane's added |
| SLVT share | 25% of cells | 2.85% over both levels | (same figure) |
| Lane outline | near 1.4:1 at 56% | 1.40:1, 56.05% | -- |
| Top outline | near 2:1, channels <= 8 um | -- | 2.000:1, 7.776 um channels |
| Size | about 232,000 cells | 39,062 | 36,091; 270,463 in all at six lanes |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.3%, 98.7%; 30 of 30, 18 of 20 | 99.5%, 99.0%; 26 of 30, 18 of 20 |
| DRC, LVS | no marker beyond a stock block's | 0, pass | 0, pass |
| Scan shift, four-state reset | every chain, no unknown control output | 4 chains, pass | 8 chains, pass |

## What is closed and what is open

Closed:

- Specification, format, interface and review table, with the four later
  review cases (R-1 to R-4) fixed in the design and covered by bench runs,
  the mid-page read error (`read_errors`) among them.
- Reference model and page set before the RTL; full RTL of every unit at six
  lanes (`LANES = 6`, set from the first synthesis, run 001). RTL freeze at
  commit abd797f: later RTL changes need a reason from a report, a review or
  a failing test.
- Testbench written from the specification: ten runs pass on the RTL from
  zeros, all ones and random starts, and on both levels' netlists. Coverage
  and mutants run in CI; the six surviving mutants of the top's draw are
  each explained in run 007 (five equivalent at the ports, one a change of
  timing alone).
- Both levels synthesized, proved equal to their RTL, floorplanned by
  script, scan-stitched, routed to GDS with their views; the top reads the
  lane's abstract and one timing view per corner.
- The lane's whole sign-off passes every check but the throughput goal.
- The top's whole sign-off passes slack in both modes and all corners,
  equivalence, RTL, netlist simulation, crossings, clocks, power, grid,
  placement, routing, IR drop, DRC and LVS; the project's flat timing, skew through the hierarchy,
  clock slew, clock layers, SLVT share, scan shift and four-state checks
  pass.

Open (each in `signoff/pending`):

- Throughput: 1.625 bytes a cycle a lane against 4.0 (run 002). One literal
  a cycle caps a 2:1 page of the reference set; the four-line credit queue
  also halves long far matches to about 8 bytes a cycle. Both need a change
  of architecture with its review.
- Data slew at the top: nets of 134 to 140 um that cross a lane row on M7,
  from the spine to a strip, read up to 105.5 ps at SS in sign-off's
  extraction, which prices each via cut; the router's own extraction reads
  them under 80 ps, and no repeater can stand over a lane. They need
  repeaters at the rows' edges on a stronger layer or a floorplan change.
- The top's levels check stays open while the lane's verdict is open.
- The lane is 39,062 cells against the plan's 27,000 and the top 36,091
  against 16,000, so six lanes give 270,463 cells against 232,000.
- The top holds two rows of three lanes, not four, because six lanes were
  nearest the planned size.


## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The design: lane and top units, cycle model, clocks, resets, grade, floorplans |
| `doc/format.rst` | The compressed format, table entries, tokens and error codes |
| `doc/interface.rst` | Ports, registers, handshakes, collision outcomes and reset lengths |
| `doc/design_review.rst` | Review findings, their fixes and the runs that cover them |
| `doc/verification.rst` | Testbench runs, unit tests, project checks, reference model and page set |
| `doc/integration.rst` | Notes for chip integration |
| `runs/` | Run records and the table of runs |

## Building

Every result is rebuilt from committed files and the installed tools.
`build/` may be a link to a scratch folder. A stage is redone when the content
of its inputs changes.

| Target | Result |
|---|---|
| `make sim` | The testbench's runs on the RTL |
| `make cases` | The reference page set and test cases, from the model |
| `make lane`, `make top` | Synthesis, floorplan, power grid, scan, placement and later stages of each level |
| `make check-floorplan` | Floorplan and scan targets of the placed levels |
| `make ci` | What CI runs (`.ci/run`) |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command and the project's checks |

The test command of CI is `.ci/run`, which installs its Debian packages and
runs `make ci`.

## Tools

The project needs the installed sign-off command `signoff` (its configuration
is in `signoff/`), Verilator, Yosys, OpenROAD, KLayout and Python 3 with
numpy. Synthesis, layout, simulation and equivalence run on the team's tools,
which `tools/README.rst` names with their versions and steps.
