.. ===========================================================================
.. 005-lane-back-end.rst : lane clock tree, routing and first sign-off
.. ===========================================================================

================================================
Run 005: lane clock tree, routing and sign-off
================================================

The lane was taken from placement through clock tree, routing, fill, GDS and
views (``make lane``, eight threads), and then through one whole sign-off
(``signoff run signoff/dcmp_lane.toml``). The verdict was SIGNOFF FAIL, with
26 of 29 checks passing, on the three items below.

=======  ==========================================================  ==========================
Check    Item                                                        Fix
=======  ==========================================================  ==========================
routing  One marker: ``rd_out[0]`` of the token table 0.048 um from  Gap of 2.16 um between the
         the literal table's M4 obstruction, against 0.072 um        stacked table SRAMs
goals    ``bench_bytes_per_cycle_per_lane`` 1.625, minimum 4.0       Open (run 002)
record   No row for the lane in ``runs/signoff.csv``                 Recorded with ``--record``
=======  ==========================================================  ==========================

The figures of the final layout, extracted with one corner a session, are
below.

======  =========  ===  ========  ============  ====  ==============
Corner  Setup WNS  TNS  Hold WNS  Mean latency  Skew  Max clock slew
======  =========  ===  ========  ============  ====  ==============
SS      +56.1 ps   0    +25.0 ps  194 ps        21.5  40.2 ps
TT      +141.7 ps  0    +15.5 ps  145 ps        16.6  35.0 ps
FF      +175.3 ps  0    +7.5 ps   123 ps        14.8  34.5 ps
======  =========  ===  ========  ============  ====  ==============

Sign-off's own figures were setup +54.6 ps, hold +7.3 ps, skew 22.6 ps,
port skew 13.4 ps, IR drop 0.44% and power 42.9 mW. DRC found no marker
beyond the stock ones, and LVS passed. The project's clock-slew script read
42.6 ps at SS at worst, and its clock-layer script 100% of non-leaf clock
wire on M5 and M6 (50 nets, 12.9 um of pin access left out).

The decisions taken on the way are below.

* Clock trunk slew. The stock tree left trunk nets at 50.1 ps. Buffers at
  most 80 um apart gave 39.6 ps and cut latency from 203 to 195 ps; 60 um gave
  43.8 ps at 222 ps, and 40 um 272 ps of latency.
* Clock wire off M5 and M6. The router jogged up to 4 um on M2 to M4 near
  tree pins (99.93%). Dropping the wider-spacing rule gave 99.99%, routing
  clock nets first 99.96%, and M4 keep-outs 99.75%. The router's per-net
  layer rule on the trunk nets gave 100%.
* SRAM hold. After the tree only the table SRAMs missed hold at FF (literal
  table -34.2 ps, token table -23.3 ps). Each now takes its clock from a
  branch buffer on a higher tree net, 33.6 and 26.1 ps early at FF and at most
  54 ps at SS against a stated bound of 90 ps, and hold repair covers the
  rest. Against hold buffers alone this saved 111 cells (52,517 against
  52,628) and moved setup into the SRAMs by under 4 ps.
* Slew. The first partial sign-off failed electrical on 273 pins over 80 ps
  (worst 240 ps): scan enable, held constant by case analysis, had never been
  buffered. Design repair now runs with case analysis lifted, and 18 inputs
  without a buffer get one.
* Hold padding. With any margin, hold repair padded every endpoint that met
  narrowly, 1,395 to 1,489 delay cells for about 1 ps at FF. It now repairs
  only real misses: 53,912 to 52,517 cells, FF hold 8.6 to 7.5 ps.

After the gap between the table SRAMs the lane was rebuilt (``make lane``)
and signed off again with ``--record``. Every check passed but the
throughput goal, which is pending. The main figures of that run are below,
and ``runs/signoff.csv`` holds all of them.

=====================  ===================  ============================
Figure                 Value                Note
=====================  ===================  ============================
Setup slack, SS        +59.6 ps
Hold slack, FF         +2.6 ps              Flat timing can take 4 to 6 ps
Clock skew             14.8 ps
Router markers         0
IR drop                0.48%                Limit 1% in the lane
Power                  43.1 mW              Workload run, TT
Mutants                93.3%, 85% control
Lines, branches        98.4%, 97.6%
=====================  ===================  ============================
