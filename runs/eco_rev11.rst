ECO rounds of runs rev11 and rev12
==================================

Both runs start from rev10's ``6_final`` (RTL of commit fb1d7bd, global
route of commit afcb933, detailed route with no violations;
``runs/signoff_rev10.rst``) and read sign-off's extraction of that
database. They differ only in the ECO round (``flow/eco.tcl``).

Cause
-----

Rev10's round took setup from -70.7 ps to -12.8 ps by sizing and placed
830 hold buffers, and sign-off then read -68.6 ps on its database. Two
things in the round had no lasting effect:

- A resized cell changes every net on it, and the round lays each such net
  anew. The sizing it had read on the old wires did not hold on the new
  ones, which crossed the congested band above the L2 pins.
- The clock leaves it sized were rerouted the same way: 92.5 ps at SS
  before the round, 105.4 ps at TT in sign-off after it.

ASAP7 draws its R, L and SL cells alike but for the implant layers (the
three LEF files differ only in the names of those layers). A cell can
therefore change flavour on the routed database with no change to any
wire, and the extracted parasitics stay exact. On rev10's ``7_eco`` with
sign-off's parasitics, a trial of flavour swaps alone on the cells of the
failing paths read +2.3 ps from -68.6 ps after 413 swaps; that trial also
swapped clock tree cells, which the round now leaves as built.

Round of run rev11 (commits 8169746 and cc3b4f6)
------------------------------------------------

- Setup: cells of the paths under a margin go one flavour faster, R to L
  or L to SL, for up to ten passes; the clock network keeps its flavour.
  Sizing follows only if a path still fails. The margin was meant to be
  10 ps at registers and 25 ps at output ports (sign-off read port slack
  14.2 ps below the flow's on rev10), but the round took the path's last
  pin for its endpoint, and OpenSTA lists a path's pins from the endpoint
  back to the clock source. Every endpoint therefore had the 25 ps
  margin.
- Clock: a leaf driver of four registers or more whose register clock
  pins see more than 75 ps at SS gets a copy on the same inputs, which
  takes the half of its registers farther from it; smaller leaves are
  sized as before.
- Hold margin 5 ps (was 15), the 4 to 6 ps that the level above needs.
- A flavour swap does not mark a net for the reroute.

The round's log (``runs/rev11/eco.txt``):

=====================================  ==================  ==================
ECO round on rev10's 6_final           rev10 (8158dde)     rev11 (cc3b4f6)
=====================================  ==================  ==================
setup at SS before the round           -70.7 ps, 276       -70.7 ps, 276
                                       endpoints           endpoints
after flavour swaps                    n/a                 -6.9 ps, 1
                                                           endpoint (2,215
                                                           swaps, SLVT 21.7%
                                                           of core cells)
after sizing, before the reroute       -12.8 ps, 1         +0.3 ps, 0
clock leaves                           32 sized            31 split, 5 sized
hold buffers                           830                 176
nets rerouted                          2,595               661
detailed route                         three tries         two tries (DRT-1231
                                                           on the same scan
                                                           pin), 1 h 6 min,
                                                           peak 40.4 GB
own extraction after: setup at SS      -68.6 ps, 234       -53.1 ps, 4
                                       endpoints           endpoints
hold at FF                             +4.5 ps             +5.7 ps
pins over the slew limit               n/a                 1 (324.3 ps)
worst register clock-pin slew at SS    n/a                 76.7 ps
=====================================  ==================  ==================

The four failing endpoints are ``u_merge/w_pass[0]`` to ``[3]``, all from
``u_merge/d_place[0]`` (``runs/rev11/worst_path.txt``). On their path one
stage, ``u_merge/_30415_`` behind a BUFx10 with 41 sinks, takes 154.8 ps.
The sizing step had taken that cell from AO22x1 to AO22x2 to gain the last
6.9 ps, and so the round laid the whole 42-pin net anew: its wire grew by
about a quarter across the congested band (x 169 to 201 um, y 15 to 41
um), and the path lost about 110 ps. Every other endpoint met setup.

The slew pin left (``u_merge/_21686_/A1``, 324.3 ps against 320 ps) is
driven by a BUFx5 of 11 sinks that repair_design judged sufficient from its
own estimate of the wire. The clock-pin slew at SS, 76.7 ps, stands for
about 57 ps at TT by rev9's ratio of 1.34.

Rev11 was not judged by sign-off. Its whole run was stopped after lock,
crossings, bench, coverage, grid and macros had passed, to free the memory
for rev12's round, as its setup was already known to miss.

Round of run rev12
------------------

Changes from rev11, each from the figures above:

- Setup sizing leaves alone every cell on a net of more than eight sinks,
  so that no large net is laid anew for a few picoseconds.
- Flavour swaps run for up to twenty passes and take the capturing
  register too, for its setup time. The endpoint is the path's first pin.
  The test of the margin compared the path end's slack, which OpenSTA
  gives in seconds, with the margins in ps, so it never skipped a path:
  every endpoint under 25 ps, registers included, had its path swapped in
  this round. Registers keep the 10 ps margin from commit bd956a3 on
  (record "Release 1.1: run rev13").
- A driver of a pin that repair_design leaves over the slew limit goes to
  the smallest cell of its kind with at least twice its drive.

The round's log (``runs/rev12/eco.txt``, flow of commit 8a3b7b1):

=====================================  ==================  ==================
ECO round on rev10's 6_final           rev11               rev12
=====================================  ==================  ==================
pins over the slew limit after         4                   0 (2 drivers
repair_design and driver sizing                            sized up)
after flavour swaps                    -6.9 ps, 1          -1.7 ps, 1
                                       endpoint, 2,215     endpoint, 2,846
                                       swaps               swaps (SLVT 22.4%
                                                           of core cells)
sizing                                 7 cells, 3 up       1 cell up, 1 pin
                                                           swap
after sizing, before the reroute       +0.3 ps             +1.7 ps
hold buffers                           176                 191
nets rerouted                          661                 691
detailed route, second try             1 h 6 min,          1 h 8 min,
                                       40.4 GB peak        40.4 GB peak
own extraction after: setup at SS      -53.1 ps, 4         -3.5 ps, 1
                                       endpoints           endpoint
hold at FF                             +5.7 ps             +3.4 ps
pins over the slew limit               1                   0
=====================================  ==================  ==================

Both reroutes stopped once on DRT-1231 at the scan enable pin of
``u_merge/u_xbuf/g_sample[0].value[10]``, as rev10's did, and passed on the
second try after the round destroyed that net's wires. The whole round
took 1 h 45 min at 10 threads.

Sign-off of rev12's 7_eco
-------------------------

Sign-off's whole run (``signoff run ... -D variant=rev12 -D final=7_eco
--record -j 12``, 50 minutes, ``runs/rev12/signoff.txt``) passes 27 checks
and fails one, slack:

=====================================  ==================  ==================
check (limit)                          rev10, 7_eco        rev12, 7_eco
=====================================  ==================  ==================
setup at SS, registers (0)             -68.6 ps, 226       -3.5 ps, 1 of
                                       endpoints           27,884 endpoints
setup at SS, output ports (0)          -22.9 ps, 14        passes, +42.8 ps
hold at FF (0)                         +4.5 ps             passes, +3.4 ps
slew at SS (320 ps)                    3 pins              passes, worst
                                                           300.9 ps
clock-pin slew at TT (60 ps)           105.4 ps, 26 pins   passes, 54.4 ps
port skew at SS (44.45 ps)             33.2 ps             passes, 32.8 ps
static IR drop (3%)                    1.56%               passes, VDD
                                                           1.54%, VSS 1.56%
power at TT, workload                  59.4 mW             59.73 mW
routing, DRC, LVS                      pass                pass
gate-level simulation, 24 runs         pass                pass
bench, coverage, mutants, rtl, equiv   not run             pass
=====================================  ==================  ==================

The ten worst setup and hold paths of each mode and corner are in
``runs/rev12/worst_paths.txt``. The failing path is
``u_merge/d_place[6]`` to ``u_merge/w_pass[0]``: ``u_merge/place16255``, a
BUFx10 of 29 sinks, reaches ``u_merge/_30476_`` through 103.4 ps of wire
and cell, and the capturing leaf (``u_merge/_34021_``) delivers its clock
50.5 ps ahead of the launching one (``u_merge/_34020__leaf28``). A trial
session on the same database with the round's own extraction, swapping
the path's remaining cells to SLVT alone, read -0.7 ps, so flavour swaps
cannot close it. Splitting that 29-sink net, or delaying the capturing
leaf within the hold slack of its registers, is the next step; either
adds cells and needs a reroute.

The own checks on the same database (``runs/rev12/own_checks.txt``) pass:
routed utilization 59.13%, clk arrival spread 66.0 ps at SS (bar 88.9 ps),
port flops within -32.8 and +14.4 ps of the mean, SLVT 22.2% of cells
(bar 32%) and 98,064 cells. Their self-tests were not run on it.

Skew stage (8_eco)
------------------

The capturing leaf of ``u_merge/w_pass[0]``, the clock gate
``u_merge/_34021_`` (ICGx3, LVT) of 12 registers, had 16.3 ps of hold at
its registers' data and scan pins and 629.6 ps of setup on the paths they
launch (an OpenROAD session on rev12's 7_eco with sign-off's parasitics).
Clocking that leaf later therefore costs nothing that is short of slack,
and a slower flavour of the gate does it without a wire changed: ICGx3 in
RVT read +0.6 ps of worst setup and the same +3.4 ps of hold at FF in a
trial session, and 71.6 ps of clock-pin slew at SS on the leaf's registers
(58.5 ps before).

``flow/eco_skew.tcl`` (``make -f flow/Makefile eco_skew``, commit 1668bf8)
makes that a stage: for each register endpoint still under 0 ps, the leaf
driver of its clock pin goes one flavour slower, and the swap stays only if
the endpoint gains, the leaf's registers keep 5 ps of hold (or what they
had) and the paths they launch keep their setup. It reads sign-off's
parasitics of 7_eco, routes nothing, and writes ``8_eco`` and its GDS. On
rev12 it made the one swap above: ``w_pass[0]`` from -3.5 to +8.1 ps, the
leaf's hold from 16.3 to 12.2 ps, its setup out from 629.6 to 613.4 ps. A
new session on ``8_eco`` read +0.6 ps at SS (``u_merge/open_slot[396]``)
with no failing endpoint and +3.4 ps of hold at FF.

The run that wrote ``8_eco`` compared the endpoint's slack in seconds with
the leaf's in ps, which gave the same decision for its one swap, and
printed a stale worst slack of -797.6 ps after it. The stage now reads
both in ps and times everything again before its last figures; a second
run of it on the same database made the same swap and printed +0.6 ps.

Sign-off of rev12's 8_eco
-------------------------

Sign-off's whole run on ``8_eco`` (``signoff run ... -D variant=rev12 -D
final=8_eco --record -j 14``, 43 minutes, ``runs/rev12_8/signoff.txt``)
gives SIGNOFF PASS: 28 checks pass and none fails. Setup is +0.6 ps at SS
(``u_l2/rd_tag_in[4]`` to ``u_merge/open_slot[396]``), output ports +43.1
ps, hold +3.4 ps at FF (a scan link in ``u_xbuf``), clock-pin slew 54.4 ps
at TT, port skew 32.8 ps, no pin over the slew or capacitance limit
(worst slew 300.9 ps), IR drop VDD 1.54% and VSS 1.56%, power 59.73 mW;
routing, DRC, LVS, gate-level simulation, rtl, equivalence, bench,
coverage, mutants and goals pass. Its figures are the record in
``runs/signoff.csv``; the ten worst paths of each mode and corner are in
``runs/rev12_8/worst_paths.txt``, and the own checks on ``8_eco``
(``runs/rev12_8/own_checks.txt``) read as on ``7_eco``.

The margins are thin: 0.6 ps of setup and 3.4 ps of hold, below the 4 to
6 ps of hold that flat timing at the chip level takes from a block. The
databases come from runs ``rev9`` (tree), ``rev10`` (routes) and
``rev12`` (round and skew stage), each made by the flow of its commit; one
``make signoff`` from a clean checkout has not been run.

The release run on ``8_eco`` (``--release``, from the tree of commit
d777584, whose sign-off inputs no later commit of this session changes,
46 minutes, ``runs/rev12_8/release.txt``) gives SIGNOFF PASS: 29
checks pass, the record check among them, whose figures lie within those
of ``runs/signoff.csv``. A release run started on ``7_eco`` was stopped
when ``8_eco`` passed slack.
