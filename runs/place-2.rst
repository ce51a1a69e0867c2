place-2: placement with the Metal5 row straps, from a clean checkout
====================================================================

Commit ffe24d1, ``.ci/run`` on a fresh clone with an empty HOME (31 minutes
in all: bench and mutants 8 minutes, global placement 19.5 minutes, early
sign-off and the floorplan check 2 minutes). The grid now has the Metal5
row straps as a second grid of the core domain; the RTL and the other flow
settings are those of place-1.

======================= =========== ===========
Figure                  place-1     place-2
======================= =========== ===========
Setup WNS (ns)          -0.32       -0.15
Setup TNS (ns)          -1.23       -0.45
Hold WNS before tree    -0.47       -0.50
Utilization placed      55.9%       55.9%
Worst 512x64 capture    +0.69       +0.65
Stall path              +1.49       +1.26
======================= =========== ===========

.. image:: place-2.png
   :width: 600

The four failing endpoints are again ``u_bilinear.select_twist[8:9]`` of
both lanes, from the channel's ``capture_byte`` and ``capture_word_parity``
(-0.152, -0.132, -0.087, -0.082 ns). The difference from place-1 lies in
placement and repair, not in a change of the path, so the two runs show the
spread of this path rather than a fix.

``signoff run --early`` on the placed database passed lock, constrained
(33 items), exceptions (3) and sdc (44) in the four modes. The floorplan
and scan check passed all 10 checks, and on its broken copy (one macro
turned, ``tck`` moved north) it failed macro_columns, macro_orientation and
pin_sides, as it must.

Global placement's routability estimate still reports 28% of its tiles
overflowed (769 in total). No global route was run, so this is not yet an
overflow figure of the router.
