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
level; the open items are listed in `signoff/pending` and below.

## Targets and measured results

The lane's figures come from its whole sign-off run (run 005) on the layout
built at commit f5bbb80 with the bench of commit 8aabd1d; later commits
changed the flow's common scripts only for the top, and the lane has not been
rebuilt on them. The top's figures come from its first whole sign-off run and
the flow's reports at commit 7c8f947 (run 006).

| Target | Limit | Lane | Top |
|---|---|---|---|
| clk_core setup at SS with aging | WNS >= 0 at 1.111 ns | +59.6 ps (sign-off) | slack check passes (sign-off); +13.5 ps (flow) |
| Hold at SS and FF | >= 0 | +2.6 ps at FF, +18.9 ps at SS (sign-off) | slack check passes (sign-off); +8.7 ps at FF (flow) |
| Throughput on the reference set | 4.0 bytes a cycle a lane | 1.625 (bench), 1.98 (model) | the same bench |
| Skew through the hierarchy | 100 ps | 14.8 ps inside the lane | 62.0 ps at SS, flow estimate; flat script not run |
| Clock slew, every clock-tree pin | 50 ps | 42.6 ps at SS (project script) | 56.1 ps at SS on 4 pins (project script): open |
| Data slew | 80 ps | passes (sign-off electrical) | 101.6 ps on 5 pins at SS: open |
| Non-leaf clock wire on allowed layers | 100% | 100% on M5-M6 | 100% on M6-M7 |
| Static IR drop | 1% lane, 2% top, 3% total | 0.48% | not judged: the top's run stopped first |
| SLVT share | 25% of cells | 3.1% | 3.7% (placed) |
| Lane outline | near 1.4:1 at 56% | 1.40:1, 56.05% | -- |
| Top outline | near 2:1, channels <= 8 um | -- | 2.000:1, 7.776 um channels |
| Size | about 232,000 cells | 39,061 | 36,057; 270,423 in all at six lanes |
| DRC, LVS | no marker beyond a stock block's | 0, pass | pass, pass |


## What is closed and what is open

Closed:

- Specification, format, interface and review table, with the four later
  review cases (R-1 to R-4) fixed in the design and covered by bench runs.
- Reference model and page set before the RTL; full RTL of every unit at six
  lanes (`LANES = 6`, set from the first synthesis, run 001).
- Testbench written from the specification: ten runs pass, the mid-page read
  errors among them; mutants (top 26
  of 30 and 18 of 20, lane 30 of 30 and 18 of 20) and coverage (over 98% of
  lines and branches) pass at both levels.
- Both levels synthesized and proved equal to their RTL, floorplanned by
  script, scan-swapped, stitched and placed within the timing target.
- The lane routed to GDS with its views; its whole sign-off passes every
  check but the throughput goal.
- The top routed to GDS with the lanes merged; slack, clocks, DRC, LVS,
  crossings, power and 100% of its non-leaf clock wire on M6-M7 pass.

Open (each in `signoff/pending` where a check fails):

- Throughput: 1.625 bytes a cycle a lane against 4.0 (run 002). One literal
  a cycle caps a 2:1 page of the reference set; the four-line credit queue
  also halves long far matches to about 8 bytes a cycle. Both need a change
  of architecture with its review.
- The top is routed to GDS; its first whole sign-off fails electrical
  (data slew on spine wires and in shift mode, an unbuffered `apb_pready`),
  equiv and rtl (scan chains into the lanes not named as inserted) and
  gatesim (lane assertions before reset), and its clock tree reads 56.1 ps
  against 50 (run 006). That run stopped after its sdc check without a
  verdict, so routing, IR drop, levels and goals of the top are not judged.
- The project's flat timing, skew through the hierarchy and IR sum have not
  run on both levels together. The lane's hold at FF is +2.6 ps, inside the
  4 to 6 ps that flat timing can take off.
- The lane is 39,061 cells against the plan's 27,000 and the top 36,057
  against 16,000, so six lanes give 270,423 cells against 232,000.
- The top holds two rows of three lanes, not four, because six lanes were
  nearest the planned size.
- RTL freeze has not been declared.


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
