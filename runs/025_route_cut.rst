Run 025: release 1.1's detailed routing, cut with its machine
=============================================================

1 Purpose
---------

Run 025 continues run 024's layout of release 1.1 (RTL of commit f11fdf5)
from its global route: ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``
in the development checkout at commit 933f5f5, started at 16:49 on the
machine and ``build/`` of run 024. Every stage through global route was kept
by its key, so the run started at detailed routing, with nothing else on the
machine.

2 Detailed routing
------------------

Pin access took about 10 minutes. The iterations are given in the following
table, from the router's log as it was read during the run.

========= ========================================= =========== ========= ==========
Iteration Violations                                Time        Peak (GB) Run 024
========= ========================================= =========== ========= ==========
0         46,683                                    79 min 3 s  46.9      46,683
1         34,065 at 40% (45 min 25 s), 24,346 at    cut         48.2      12,985 at
          60% (69 min 38 s)                                               80%
========= ========================================= =========== ========= ==========

Iteration 0 left the same count as run 024's and used 17 hours 5 minutes
of processor time (run 023: 14 hours 35 minutes for 46,197 violations), so
the same work took about 17% more processor time on this machine as well
as more wall time. In iteration 1 the machine had 48.2 GB of memory and 3.6
GB of swap in use (``free``, read every 30 seconds).

At about 20:05, 3 hours 16 minutes into the run, the machine itself was
stopped with the run, and its ``build/`` folder and logs were lost with
it. The figures above were read from the logs while the run went on; the
logs themselves are not kept. At the rate of runs 023 to 025, detailed
routing alone would have ended near 22:50 and the final database near
23:10, about 6 hours 20 minutes after the start, so the route and the
sign-off after it did not fit in one working session on that machine.

3 Detailed routing in two calls
-------------------------------

Because the route did not fit in a session there, the flow can now split it
in two calls: ``make route-part`` routes the global route to
``ROUTE_PART_ITERATION`` and keeps that database with the global route's
key, and the route stage goes on from it through ``flow/route_resume.tcl``,
which loads the part and runs the flow's own detailed routing step to the
end iteration.

The method was tried on the kit's gcd design in the flow's own platform
(core utilization 65%, placement density 0.75, one thread), in a work
folder outside the repository. The first call, with end iteration 1, ran
iterations 0 and 1 (63 and then 9 violations) and wrote a database with
763 um of wire and 2,997 vias. The second call, ``flow/route_resume.tcl``
through the flow's ``run`` target with end iteration 64, redid pin access
(12 seconds) and track assignment, started iteration 0 from the saved wires
(763 um and 2,997 vias, 13 violations), and converged to 0 violations in
its fourth iteration, with 763 um of wire and 3,008 vias, in 41 seconds
(the first call: 36 seconds). The flow's ``have_routes`` test passed on the loaded part, so the
flow's detailed routing step runs on it unchanged.

The two calls give a different route from one call on the same inputs, so
a route made so is named as such in its run record. The split route has
not yet been run on this block.

4 Next
------

The next run starts from an empty ``build/`` on a new machine; its speed
decides whether the route runs in one call or in two.
