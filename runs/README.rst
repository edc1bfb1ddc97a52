.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

==========================
Stonecrop-DCMP run records
==========================

Each run that decided something has a record in this folder. The table gives
the last figures of each run at SS (setup) and FF (hold), from the flow's own
reports unless the record names a sign-off run. Placement figures use ideal
clocks. Cell area counts standard cells without taps and fill.

=====  ========  ==================  ===========  =========  ======  ========  ====  ==========
Run    Level     Stage reached       WNS (ps)     TNS (ps)   Hold    Overflow  DRC   Area (um2)
=====  ========  ==================  ===========  =========  ======  ========  ====  ==========
001    lane      Synthesis           -27.3        -228.7     --      --        --    5,613.9
001    top (8)   Synthesis           -108.4       -465.8     --      --        --    6,837.2
003    lane      Placement           +66.7        0          --      0         --    7,494.1
003    top (8)   Placement           +4.2         0          --      0         --    12,041
004    top (6)   Placement           +95.7        0          --      0         --    10,465
004    top (6)   Routing (trial)     -0.3         -0.3       +4.2    0         0     --
005    lane      Sign-off            +54.6        0          +7.3    0         1     7,614.3
005    lane      Sign-off, rebuilt   +59.6        0          +2.6    0         0     7,613.6
006    top (6)   Sign-off            +13.5        0          +8.7    0         0     10,197
007    lane      Sign-off            +62.0        0          +8.7    0         0     7,729.0
007    top (6)   Sign-off (first)    +11.2        0          +15.0   0         0     10,411
007    top (6)   Sign-off (second)   +4.6         0          +16.5   0         0     10,906
008    top (6)   Sign-off            +4.6         0          +16.5   0         0     10,908
009    lane      Sign-off (release)  +67.5        0          +9.1    0         0     7,779.9
009    top (6)   Sign-off (release)  +4.7         0          +6.6    0         0     10,587
010    top (6)   Sign-off, partial   +20.5        0          +14.6   0         --    --
011    lane      Sign-off (release)  +57.8        0          +8.9    0         0     7,866.4
011    top (6)   Sign-off (release)  +27.1        0          +14.0   0         0     12,188
012    lane      Sign-off (release)  +57.8        0          +8.9    0         0     7,866.4
012    top (6)   Sign-off (release)  +35.4        0          +14.6   0         0     12,266
013    lane      Sign-off (release)  +65.5        0          +8.9    0         0     7,867.9
013    top (6)   Sign-off (release)  +20.2        0          +16.6   0         0     12,384
014    lane      Sign-off (release)  +65.5        0          +8.9    0         0     7,867.9
014    top (6)   Sign-off (release)  +20.2        0          +16.6   0         0     12,384
015    lane      Sign-off (release)  +65.5        0          +8.9    0         0     7,867.9
015    top (6)   Sign-off (release)  +16.7        0          +16.4   0         0     12,342
016    lane      Sign-off (release)  +65.5        0          +8.9    0         0     7,867.9
016    top (6)   Sign-off (release)  +16.8        0          +16.4   0         0     12,343
017    lane      Sign-off (release)  +65.5        0          +8.9    0         0     7,944.2
017    top (6)   Sign-off (release)  +12.9        0          +14.5   0         0     12,140
018    lane      Sign-off            +65.5        0          +8.9    0         0     7,944.2
018    top (6)   Sign-off            +12.9        0          +14.5   0         0     12,140
=====  ========  ==================  ===========  =========  ======  ========  ====  ==========

The records are below.

* 001: first synthesis and the choice of six lanes.
* 002: lane throughput at 2:1, predicted and measured.
* 003: first placement of both levels, the top at eight lanes.
* 004: top placement at six lanes.
* 005: lane clock tree, routing and first sign-off.
* 006: top clock tree, routing, GDS and first sign-off.
* 007: RTL fixes and freeze, lane re-closed, top repairs, whole sign-off of
  both levels and the project's checks.
* 008: the top's data slew taken to its cause, extraction and ECO stages,
  the lane's loss against the cycle model, new bench checks, whole sign-off
  of the top.
* 009: the drain fix, the top's clock slew repaired on the extracted
  layout, and the release run of version 1.0: ``make signoff`` from a clean
  checkout, whole sign-off of both levels and the project's checks.
* 010: the top's strips at the ends of the west column, so that no net
  crosses a row of lanes, after the release; the sign-off command's
  electrical, slack, IR, routing and clock checks on it.
* 011: the third throughput attempt in RTL, six line credits and a token
  queue of eight, with its bench checks; the lane's outline capped at its
  goal, the clock ECO's split of wide nets; the release run of version 1.1.
* 012: the top's clock tree above the leaves drawn from the floorplan, the
  bench check that catches the lane's last surviving mutant, the trace of
  flat hold at FF; the release run of version 1.2.
* 013: the lanes' lost cycles split by cause, the credit, drain, token and
  literal bubbles removed in RTL without new flip-flops (reviewed, SD-1 to
  SD-4); the release run of version 1.3.
* 014: the top's pin map frozen at the places of release 1.3, the top's
  abstract and timing models in the hand-off, the trace of the lane's five
  undecided registers; the release run of version 1.4.
* 015: the project check of each level's timing models against its flat
  timing, the lane's models written on the extract stage's parasitics and
  the top rebuilt on them; the release run of version 1.5; the check made
  stricter afterwards, and its listed miss.
* 016: release 1.5 rebuilt on a new machine, the top's last repair on the
  extracted layout held to a data slew of 60 ps, a quarter under the limit;
  the release run of version 1.6 and the top's release mode.
* 017: three RTL mends (a chunk's segment reads stop at its end, the drain
  before an abort waits for the copy pipeline, an APB access is taken once
  under ``presetn``) with their bench runs, both levels run again from
  synthesis; the release run of version 1.7 and the lane's sign-off again
  with the new runs in its bench list.
* 018: a bench page whose chunk ends meet a grant of their own segment's
  burst, both levels' whole sign-off again with it on release 1.7's
  layouts, and the top's release mode of release 1.7.
