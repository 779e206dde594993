Repair after routing
====================

Neither level ran a repair round after routing in the full pass at
6dad04d. On the twelfth top build of that pass one round of
flow/post_route_repair.tcl took hold from -103.4 to -107.9 ps and the slew
pins from 304 to 58, but its route of 4,115 changed nets stopped at
DRT-1231 (a pin without an access point, on a cell that no repair touched)
and ended with 341 violations against 3 before it. The slice's round
stopped at DRT-1231 too. Both levels set ``ROUTE_REPAIR_ROUNDS = 0``.

Changes
-------

Each round now repairs in one session and routes in another. A route that
stops at DRT-1231, or whose session the machine ends, starts again in a
fresh session on the nets of the named pins. Nets whose routed wire meets a
pin outside the reach of the router's first iteration lose their wires
beforehand. The route runs its normal iterations (``-droute_end_iter 64``)
rather than one, and the stage fails on routing violations or unrouted
nets. Hold repair keeps the setup margin, both repairs have a buffer
budget, and each round prints its electrical, setup and hold figures for
each corner.

Run on the slice of 6dad04d
---------------------------

On a copy of the pass's routed slice (/var/cache/kantele/p9), round 1 found
19 hold endpoints, added 190 cells and resized 42, for 451 changed nets and
294 nets with pins out of the first iteration's reach, 870 nets to route:

::

   Round 1: 190 cells added, 42 resized, 0 moved, 0 removed; 451 changed nets, 0 nets of 0 neighbours and 294 nets with pins out of the router's reach to route again
       Completing 90% with 17535 violations.
   Round 1: the route session was ended by SIGKILL

The first route session was killed at 90% of its first iteration while
other layout runs shared the machine's memory, and the stage started the
route again in a fresh session, as designed. No round has yet ended, so
convergence is not shown at either level, and ``ROUTE_REPAIR_ROUNDS``
stays 0 at both levels. The top was not run.
