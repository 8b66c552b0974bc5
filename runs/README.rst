.. ===========================================================================
.. README.rst    table of runs
.. ===========================================================================

Runs
====

Each run that decided something has a record in this folder. The table lists
them with the stage reached. WNS and TNS are setup slack at the slow corner,
hold is at the fast corner, and area is the cell area with the SRAMs, as
synthesized for records 02 and 03 and as placed or routed after that.

=== ========== ============== ====== ========= ========= ========= ======== ===== =========
Rec Commit     Stage          LANES  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area mm2
=== ========== ============== ====== ========= ========= ========= ======== ===== =========
01  (scratch)  placement      n/a    n/a       n/a       n/a       n/a      n/a   n/a
02  5f4910f    synthesis      8-32   n/a       n/a       n/a       n/a      n/a   1.79-1.84
03  638f2d2    placement      16     -4.510    -396.7    n/a       0        n/a   1.812
03  ff34d90    placement      8      -1.387    -32.68    n/a       0        n/a   n/a
03  e694f09    placement      8      -1.310    -14.68    n/a       0        n/a   n/a
03  119ca8a    placement      8      -0.597    -5.03     n/a       0        n/a   1.746
04  ef22168    placement      8      +0.075    0.000     -0.743    0        n/a   1.975
05  ef22168    GDS            8      -2.84     -36.97    0.00      0        0     2.144
06  4b6d3b6    clock tree     8      +0.015    0.000     repaired  n/a      n/a   2.109
07  4b6d3b6    GDS, sign-off  8      -0.958    -19.12    -0.145    0        0     n/a
08  001d714    GDS, ECO       8      +0.290    0.000     +0.048    0        0     n/a
09  1056952    clock tree     8      +0.016    0.000     repaired  n/a      n/a   n/a
09  0e3d89c    clock tree     8      +0.008    0.000     repaired  n/a      n/a   n/a
09  8b6e805    GDS, sign-off  8      +0.354    0.000     +0.050    0        0     n/a
10  a777694    GDS, ECO       8      -1.234    n/a       +0.050    0        n/a   n/a
10  a777694    GDS, sign-off  8      +0.114    0.000     +0.046    0        0     n/a
11  b88d8ed    global route   8      +0.206    0.000     -0.040    0        n/a   2.125
12  ac3079d    clock tree     8      +0.031    0.000     repaired  n/a      n/a   n/a
12  ac3079d    global route   8      +0.049    0.000     +0.002    0        n/a   2.125
13  836455a    global route   8      +0.205    0.000     -0.012    0        n/a   n/a
13  836455a    GDS, sign-off  8      +0.072    0.000     +0.051    0        0     2.130
14  90d866a    global route   8      +0.242    0.000     +0.051    0        n/a   n/a
14  90d866a    detailed route 8      +0.086    0.000     +0.027    0        0     2.127
15  7fbb9dd    synthesis      8      n/a       n/a       n/a       n/a      n/a   n/a
15  7fbb9dd    global route   8      +0.205    0.000     -0.012    0        n/a   n/a
15  7fbb9dd    GDS, sign-off  8      +0.249    0.000     +0.050    0        0     2.130
16  fdeebae    global route   8      +0.242    0.000     +0.051    0        n/a   n/a
16  fdeebae    GDS, sign-off  8      +0.144    0.000     +0.047    0        0     2.128
17  a721f01    global route   8      +0.391    0.000     +0.050    0        n/a   n/a
17  026911f    routed repair  8      +0.272    0.000     +0.040    0        0     n/a
18  2910d77    global route   8      +0.391    0.000     +0.050    0        n/a   n/a
18  2910d77    GDS, sign-off  8      +0.271    0.000     +0.040    0        0     2.166
19  0a7d7f0    GDS, sign-off  8      +0.223    0.000     +0.035    0        0     2.164
20  7ed639e    global route   8      +0.305    0.000     +0.050    0        n/a   n/a
20  7ed639e    GDS, sign-off  8      +0.377    0.000     +0.049    0        0     2.166
21  70e5604    GDS, sign-off  8      +0.375    0.000     +0.048    0        0     2.166
22  b409776    GDS, sign-off  8      +0.377    0.000     +0.049    0        0     2.166
22  43a8350    release        8      +0.375    0.000     +0.048    0        0     2.166
23  40fdc86    global route   8      +0.299    0.000     +0.050    0        n/a   n/a
23  b11ef03    GDS, sign-off  8      +0.194    0.000     +0.051    0        0     2.167
23  66c6d69    release        8      +0.194    0.000     +0.051    0        0     2.167
24  f9425d2    global route   8      +0.299    0.000     +0.050    0        n/a   n/a
24  f9425d2    GDS, sign-off  8      +0.194    0.000     +0.051    0        0     2.167
24  fc67dc3    release        8      +0.194    0.000     +0.051    0        0     2.167
=== ========== ============== ====== ========= ========= ========= ======== ===== =========

Placement figures use estimated parasitics and ideal clocks; hold at
placement is before any hold repair. Records 05 and 08 use the flow's
extraction, record 07 the sign-off command's (its worst corner for setup and
hold). Record 06 is run cts8, the last clock tree run before routing. The area
of records 07 and 08 was not read. Record 09's clock tree rows are runs cts9
and cts10 on the placement of run full2; its last row is run clean_8b6e805,
with the sign-off command's slack, and DRC as the kit's
main rules. Record 10's rows are development run r10 (placement of
clean_8b6e805, flow extraction, recovery slack; TNS not read) and run
clean_a777694 with the sign-off command's slack. Record 11's row is run p2
at the end of the global-route stage, in func with global-route parasitics,
and its area is that of the stage before its repair hook. Record 12's rows
are run t3 on the placement of run g1 (commit f40ec92), at the tree stage with
placement parasitics and at global routing from the flow's report, whose
hold figure is the worst corner's. Record 13's rows are run clean4, at the end of
the global-route stage (func, global-route parasitics) and with the sign-off
command's slack, and DRC as the kit's main rules.
Record 14's rows are run rc1, which repeated clean4's global and detailed
routing with the global-route wire values fitted to the extraction: at the end
of the global-route stage (func, global-route parasitics) and at the first
extraction of its routed database, before the routed repair, with hold at the
worst corner.
Record 15's rows are the rtl trials on synthesized netlists (no timing), and
run clean5 at the end of the global-route stage (func, global-route
parasitics) and with the release run's slack, DRC as the kit's main rules and
area as the sign-off command's cell area with the SRAMs.
Record 16's rows are run clean6, whose flow up to detailed routing is that of
commit cc3170a and whose routed repair is that of fdeebae, in the same form as
record 15's.
Record 17's rows are runs s4 and s5, which gave the same figures: at the end of
the global-route stage (func, global-route parasitics), and at the extraction
before the third round of the routed repair (func setup, hold at the worst
corner), with detailed routing's violation count.
Record 18's rows are runs s6 and s7, which gave the same layout: at the end
of the global-route stage (func, global-route parasitics), and with the
release run's slack (release_s7, the same as the record run on s6), DRC as
the kit's main rules and area as the sign-off command's cell area with the
SRAMs.
Record 19's row is run p3: s7's build through global routing, its
detailed-route stage with the first form of the diode prune and its fill
stage that of commit 0a7d7f0, with the sign-off command's slack, DRC as the
kit's main rules and area as the sign-off command's cell area with the SRAMs.
Its sign-off command failed electrical (one pin 0.4 fF over its capacitance
limit) and rebuilt.
Record 20's rows are run m1, a clean clone of 7ed639e: at the end of the
global-route stage (func, global-route parasitics), and with the sign-off
command's slack, DRC as the kit's main rules and area as the sign-off
command's cell area with the SRAMs. Its sign-off command failed only rebuilt,
against release 1.2's views.
Record 21's row is run m1e, the FRAME_ERROR fix of commit 70e5604 on m1's
final database, with the sign-off command's figures on the fix's
configuration.
Record 22's row is run r1, a clean clone of b409776, with the sign-off
command's figures on the base configuration; r2 built the same layouts, and
the base is the same as m1's. Its second row is the release run of the fix's
configuration (release 1.3, commit 43a8350) on r2's fixed layout.
Record 23's rows are runs r4 and r5, the same at every stage: at the end of
the global-route stage (func, global-route parasitics) in clean clones of
40fdc86, and, after both were resumed at the detailed-route stage at
b11ef03, with the sign-off command's figures of r4's record run, DRC as the
kit's main rules and area as the sign-off command's cell area with the SRAMs.
Its third row is the release run (release 1.4, commit 66c6d69) on r5's
results.
Record 24's rows are runs r6 and r7, clean clones of f9425d2 with empty
build folders, the same at every stage: at the end of the global-route stage
(func, global-route parasitics), and with the sign-off command's figures of
r6's sign-off run, DRC as the kit's main rules and area as the sign-off
command's cell area with the SRAMs. Its third row is the release run of the
head's configuration (fc67dc3) on r6's results.
