Runs
====

One row for each run that decided something. Timing is functional setup at the slow corner with
5% OCV, 10% on the macros and 35 ps of uncertainty. Before the clock tree, clocks are ideal and
parasitics are placement estimates. Area is standard-cell area without macros.

=== ========= ================ ========== ========= ========= ======== =============== ======= ============
run commit    stage reached    WNS (ps)   TNS (ns)  hold      overflow DRC             area    record
                                                                                       (um2)
=== ========= ================ ========== ========= ========= ======== =============== ======= ============
1   52034b1   synthesis x3     -129.6     n/a       -6.5      n/a      n/a             7,633   sizing.rst
2   ac5ef26   placement        -119.5     -13.7     not run   not run  not run         n/a     placement.rst
3   ac5ef26   placement        -81.9      -11.0     not run   not run  not run         n/a     placement.rst
4   5a5d850   placement        0 (+22.8)  0         not run   not run  not run         9,193   placement.rst
5   c41ef6c   clock tree       0 (+6.3)   0         -7.8      n/a      not run         9,771   cts_grt.rst
6   c41ef6c   global route     -32.1      -3.3      -13.7     0        not run         9,771   cts_grt.rst
7   c41ef6c   clock tree       0 (+6.3)   0         +17.0     n/a      not run         9,832   cts_grt.rst
8   c41ef6c   global route     0 (+12.3)  0         -9.0      0        not run         9,833   cts_grt.rst
9   c41ef6c   global route     0 (+16.6)  0         +13.9     0        not run         9,850   cts_grt.rst
10  4581db0   placement, scan  0          0         not run   not run  not run         8,732   this page
11  8ab895e   placement, scan  -119.8     -0.4      not run   not run  not run         8,755   full_pass.rst
12  8ab895e   clock tree       0 (+6.7)   0         +14.1     n/a      not run         10,018  full_pass.rst
13  8ab895e   global route     0 (+9.4)   0         +15.9     0        not run         10,062  full_pass.rst
14  8ab895e   detailed route   n/a        n/a       n/a       0        0 (router)      10,062  full_pass.rst
15  8ab895e   GDS, sign-off    -239.3     -20.1     +3.6      0        0 (1 router)    10,062  full_pass.rst
16  68f8ff0   ECO, stopped     n/a        n/a       n/a       n/a      24,384 (iter 0) n/a     full_pass.rst
17  8ab895e   floorplan grid   n/a        n/a       n/a       n/a      n/a             n/a     second_pass.rst
18  ec708db   GDS, sign-off    0 (+13.3)  0         +12.2     0        0 (0 router)    10,100  second_pass.rst
19  8ab895e   synthesis names  n/a        n/a       n/a       n/a      n/a             n/a     second_pass.rst
20  4bca4d6   sign-off again   0 (+13.3)  0         +12.2     0        0 (0 router)    10,100  second_pass.rst
21  8a06c20   ECO, stopped     n/a        n/a       n/a       n/a      full re-route   n/a     closure.rst
22  7f8bb5e   clock tree trial n/a        n/a       n/a       n/a      n/a             n/a     closure.rst
23  7f8bb5e   clock tree,      n/a        n/a       n/a       n/a      n/a             n/a     closure.rst
              stopped
24  8ab895e   rtl check trial  n/a        n/a       n/a       n/a      n/a             7,725   rtl_check.rst
25  8ab895e   rtl check trial  -69.4      -0.6      not run   not run  not run         7,619   rtl_check.rst
26  f394fd2   global route,    n/a        n/a       -176.3    n/a      n/a             n/a     closure.rst
              stopped
27  8403286   ECO, stopped     0 (+24.3)  0         +9.3      0        0 (router)      9,748   closure.rst
              (machine
              replaced)
28  5d53ca7   views and BIST   n/a        n/a       n/a       n/a      n/a             n/a     views.rst
              netlist, run 18
29  n/a       ECO route trial  n/a        n/a       n/a       n/a      0 (router)      n/a     closure.rst
              (kit example)
30  9fc7cc4   GDS, sign-off    0 (+24.2)  0         +7.2      0        0 (0 router)    9,758   closure.rst
31  9fc7cc4   release sign-off 0 (+24.2)  0         +7.2      0        0 (0 router)    9,758   closure.rst
32  987df51   view check,      n/a        n/a       n/a       n/a      n/a             n/a     views.rst
              run 30
33  9fc7cc4   DRC draws,       n/a        n/a       n/a       n/a      0 (3 draws)     n/a     closure.rst
              run 30
34  59f21c5   1.0 base, to     n/a        n/a       n/a       0        not run         n/a     release_1_1.rst
              global route
35  see text  1.1 ECO trials   n/a        n/a       n/a       n/a      see text        n/a     release_1_1.rst
              on run 30
36  6e78b47   1.1 RTL checks   n/a        n/a       n/a       n/a      n/a             n/a     release_1_1.rst
37  see text  1.1 ECO route,   n/a        n/a       n/a       n/a      n/a             n/a     release_1_1.rst
              stopped
38  347dd1a   1.1 GDS,         0 (+17.3)  0         +9.6      0        0 (0 router)    9,833   release_1_1.rst
              sign-off
39  62cb051   1.1 release      0 (+17.3)  0         +9.6      0        0 (0 router)    9,833   release_1_1.rst
              sign-off, run 38
40  2b1fbb3   1.1 GDS,         0 (+17.3)  0         +9.6      0        0 (0 router)    9,833   release_1_1.rst
              sign-off
41  2b1fbb3   1.1 release      0 (+17.3)  0         +9.6      0        0 (0 router)    9,833   release_1_1.rst
              sign-off, run 40
42  59f21c5   1.0 timing, run  0 (+24.2)  0         +7.2      n/a      n/a             n/a     release_1_1.rst
              38's base
43  fff6afd   1.1 GDS,         0 (+17.3)  0         +9.6      0        0 (0 router)    9,833   release_1_1.rst
              sign-off
44  fff6afd   1.1 release      0 (+17.3)  0         +9.6      0        0 (0 router)    9,833   release_1_1.rst
              sign-off, run 43
45  59f21c5   1.0 views, run   n/a        n/a       n/a       n/a      n/a             n/a     release_1_1.rst
              43's base
46  ce8e83f   1.1 RTL, full    0 (+11.9)  0         +19.0     0        not run         9,695   release_1_2.rst
              flow, stopped
              in ECO route
47  e96ea67   placement        -117.7     n/a       not run   not run  not run         n/a     release_1_2.rst
48  9d4cf99   placement        -35.8      n/a       not run   not run  not run         n/a     release_1_2.rst
49  0565c62   1.2 GDS,         0 (+25.0)  0         +9.2      0        0 (0 router)    9,777   release_1_2.rst
              sign-off
              failed (port
              skew)
50  61b615d   1.2 GDS,         0 (+19.7)  0         +3.0      0        0 (0 router)    9,804   release_1_2.rst
              sign-off
51  61b615d   1.2 release run, n/a        n/a       n/a       0        not run         n/a     release_1_2.rst
              killed in
              detailed route
52  61b615d   1.2 release      0 (+19.7)  0         +3.0      0        0 (0 router)    9,804   release_1_2.rst
              sign-off, run 50
53  ae7ce0a   1.2 release run, 0 (+19.7)  0         +3.0      0        0 (0 router)    9,804   release_1_2.rst
              make signoff,
              one invocation
54  ae7ce0a   1.2 release      0 (+19.7)  0         +3.0      0        0 (0 router)    9,804   release_1_2.rst
              sign-off, run 53
55  432fc2a   1.2 release run, 0 (+19.7)  0         +3.0      0        0 (0 router)    9,804   release_1_2.rst
              make signoff,
              one invocation
56  432fc2a   1.2 release      0 (+19.7)  0         +3.0      0        0 (0 router)    9,804   release_1_2.rst
              sign-off, run 55
=== ========= ================ ========== ========= ========= ======== =============== ======= ============

Run 1 synthesised ``NUM_SQ`` = 16, 24 and 32 and set ``NUM_SQ`` to 16 (slack without wires; the
row shows the chosen size). Runs 2 to 4 are the full design placed on the designed floorplan.
Runs 5 to 9 take run 4's placement through the clock tree and global routing, with the scripts of
this stage on top of c41ef6c. From run 5 on, clocks are propagated, hold is the worse of the slow
and fast corners, and routed runs use the global routes' parasitic estimates. Run 10 is the CI
flow of 4581db0 from a clean checkout: placement with the 16 scan chains stitched and the scan
input tie cells removed (56,498 cells, 52.4% utilisation with taps and macros, cycle-7 chain
+79.7 ps).

RTL changes from these runs
---------------------------

Three changes came from the timing reports, before RTL freeze at 8ab895e.

================================== =========================================== =====================
report line                        change                                      result
================================== =========================================== =====================
``bist_mode_reg`` to the collar    The collar select comes from the static     path gone in every
muxes, -186.6 ps (placement on     ``mbist_mode`` pin, which case analysis     mode
an earlier synthesis)              holds, instead of a register
``u_ingress.read_pointer[0]_reg``  Each FIFO head has its own register,        run 4: no violation
to the staging banks, -101.3 ps;   loaded straight from the port register when
``u_cmd_port.read_pointer[0]_reg`` nothing waits, so the latency stays at 12
to the page-pointer macros,        cycles
-119.5 ps (run 2's database)
``rst_n`` to the reset inputs and  In test modes the pin loads the reset       run 15: capture and
the clock gates' enables in        synchroniser's second flop instead of       BIST reset paths
capture and BIST, up to -168 ps    replacing its output, so the reset tree     meet timing
(run 9, before repair)             starts from a register in every mode
================================== =========================================== =====================

Runs 11 to 15 are the first full pass (``make signoff`` in one build folder, the commits of
8ab895e with the detailed router's layer fix of the next commit). Run 15's timing is the sign-off
command's, on its own extraction, worst over all four modes at the slow corner (the BIST mode),
and its hold is the worst over all modes and corners. Its DRC column gives the KLayout deck's
markers outside the classes that stock blocks break, and in brackets the router checker's. Run 16
is the ECO stage on run 15's database, stopped after the detailed router's first iteration.

Runs 17 to 20 are the second pass. Run 17 is a power-grid trial on the floorplan database of
run 15's build. Run 18 is ``make signoff`` from a clean clone of ec708db in an empty build
folder, on 10 threads; its timing is sign-off's, worst over all four modes at the slow corner
(the BIST mode), and its hold the worst over all modes and corners. Run 19 is a synthesis trial
that renamed flops and ran only the ``rtl`` check on each netlist; synthesis is unchanged. Run 20
is ``signoff run`` again on run 18's layout, with the pending list of 4bca4d6.

Runs 21 to 33 are the closure pass (closure.rst). Run 27's figures are its global route
report's, since the machine was replaced during its ECO. Run 29 routed the kit's example block
to try the ECO's route. Run 30 is ``make signoff`` from a clean clone in an empty build folder,
moved from c313480 to 9fc7cc4 before its route stage, with only the route stage and later
changed; its timing is sign-off's, setup in ``func`` at SS and hold the worst over all modes and
corners. Run 31 is ``signoff run --release`` on run 30's build. Run 32 is ``make views-check``
on run 30's build with the corrected view check, and run 33 three more draws of the DRC deck's
windows on run 30's layout (``signoff run --only drc --seed`` 1, 2 and 3).

Runs 34 to 39 are release 1.1 (release_1_1.rst). Run 34 rebuilt the 1.0 base from its release
commit and was stopped at its detailed route; its saved stages equal run 30's byte for byte. Run
35 is the ECO stages on run 30's routed layout, in several attempts, each stopped by a fault that
the next commit fixed. Run 36 is ``signoff run --only lock,design,bench,coverage,mutants`` on the
1.1 RTL and bench. Run 37 tried the ECO's route sessions on run 35's last placed database and was
stopped by the machine's memory when run 38's base reached its own detailed route. Run 38 is
``make signoff`` of 1.1 in one invocation from a clean clone of 347dd1a in an empty build folder;
its timing is sign-off's, setup at SS in ``func``, ``capture`` and ``bist``, and hold the worst
over all modes and corners. Run 39 is ``signoff run --release`` on run 38's build with the
corrected bench of 95d17de. Run 40 is ``make signoff`` of 1.1 in one invocation from a clean
clone of 2b1fbb3 in an empty build folder, and run 41 ``signoff run --release`` on run 40's build
in the same clone; their timing is reported as run 38's. Run 42 is ``signoff run --only timing``
on the 1.0 layout, finished to GDS from run 38's rebuilt base by the base's own ``make gds``. Runs
43 and 44 repeat runs 40 and 41 from a clean clone of fff6afd on a replaced machine, and run 45
writes the 1.0 views on run 43's rebuilt base by the base's own ``make views``.

Run 46 takes the 1.1 RTL through the full flow of release 1.2 as a trial of that flow. Runs 47
and 48 place two forms of the 1.2 write buffer. Run 49 is ``make gds`` of 0565c62 from a clean
checkout and ``make signoff`` on it; run 50 reruns its timing ECO and the later stages at 61b615d
and signs them off, with sign-off's timing reported as for run 38. Run 51 is ``make signoff``
from a clean clone of 61b615d, killed by the machine's memory in its detailed route, and run 52
``signoff run --release`` on run 50's build. Run 53 is ``make signoff`` of 1.2 in one invocation from a
clean clone of ae7ce0a in an empty build folder, with nothing else running, and run 54
``signoff run --release`` on run 53's build; their timing is reported as run 38's. Runs 55 and
56 repeat runs 53 and 54 from a clean clone of 432fc2a, whose bench checks more register
addresses, on a replaced machine.
