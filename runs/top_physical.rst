Top beat link, clock tree and scan trees
=========================================

The full pass at 6dad04d left the top with flat timing 295.4 ps short on
the beat link into ``u_slice3`` (the slice's views give each link pin a
scalar setup constraint and 2.1 fF, so the 316 ps edge at the driver and
the slice's own wire to its first cell go uncharged), 294 slew pins (the
worst at the scan enable spine and on the link), core register insertion of
1,022 to 1,272 ps at SS with 249.8 ps of skew, wire repeaters on clock
nets, clock slew of 178.3 ps at TT and port skew of 69.7 ps. These changes
were made on the RTL of 6dad04d and the slice views of that pass, and judged
at placement, after the tree and at global route of builds in
/var/cache/kantele/tp. The figures below are those that the commits state;
no build has combined these changes with the restructured merge, and no
top with them was routed or signed off.

Beat link
---------

A buffer stands beside every slice link pin, in a 1.5 um strip that the top
regions leave beside the pins, and a repeated trunk runs to the east column
along the west column's horizontal channel and the vertical channel
(flow/top_link_buffers.tcl), with repeaters at most 90 um apart. Each slice
pin then sees an edge of 39 ps at the placement estimate, against up to
480 ps routed before. The link's nets and buffers are not held, so that the
repairs can buffer a net that global route sends round a slice: a held net
of the first trial went 580 um and missed setup by 962 ps.

Clock tree
----------

The core clock's tree follows a plan (flow/clock_trunk.tcl,
flow/top_paths.tcl, flow/clock_balance.tcl): the root mux at the clock
port, a tap for each slice gate, each SRAM and each band's registers and
gates, trunk buffers along the shortest free paths, the tree builder only
below the taps and without wire repeaters, then every tap and leaf delayed
to the slices' registers, with a double-width rule on the trunks. The
clock gates of each band take a tap for each 32 um tile, because the tree
builder's tree for the east band's 65 gates left a leaf buffer 77 um from
six of them with 172 ps of slew at SS. A BUFx24 beside each slice clock pin
drives the pin in place of its clock gate: the view puts the slice's 42 fF
at the pin, and with 98 ps of slew there the top read the link's capture
clock 41 ps later than flat timing did on global route's parasitics. The
balance lines the leaves up to the latest: at the 95th percentile the core
registers spread over 54.6 ps at SS on global route's parasitics, against
35.5 ps.

Scan trees
----------

The scan enable and scan mode trees follow the free paths from their port
above the tile levels, and the repairs fix slew and capacitance to 80% of
the limits.

Not run: detailed route, extraction, flat timing against hierarchical
timing on a routed top, and sign-off's clocks and electrical checks. The
insertion and skew that the plan expects at each level are not yet stated
in the specification.
