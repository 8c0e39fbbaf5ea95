Static drop of the top at sign-off
==================================

With the new locked limits, the sign-off command's power and ir checks run at
the top. They were run on run Q3's routed top (``signoff run
signoff/rip_quad.toml --only power,ir``, folders ``build/signoff/q_pwr`` and
``build/signoff/q_ir``).

The first run stopped on the bump table: ``power.sources: ['M9', 32.54,
347.5] lies on no wire of VSS``. The table in the sign-off configuration had
been written for an earlier top outline, and the generator placed a point 6
um beyond the end of a bump's strap piece at the die's north edge.
``scripts/power_sources.py`` now clamps every point to its piece and can
check the table against the power grid stage (``--check``), which failed on
the stale table::

    power_sources: FAIL, the table in /tmp/rq.toml does not match the bumps of build/rip_quad/3_power.def; run make power_sources

The second run gives these figures:

=====================  ==========  ================================
Figure                 Limit       Run Q3's layout
=====================  ==========  ================================
power                  none        294.1 mW (each partition 67.64 mW)
drop on VDD            2.2%        1.79% (12.5 mV, at u_port2's centre)
drop on VSS            2.2%        3.15% (22.0 mV, at u_port3's centre)
=====================  ==========  ================================

The worst drop of each rail lies at a partition's middle, and the route
table macros follow with 21.3 mV on VSS. VSS is about 1.75 times VDD at every
partition and macro. The M6 to M7 and M8 to M9 via counts over ``u_port3``
differ by less than a fifth between the rails, so the via count does not
explain it. A later reading of the command's current files
(``build/signoff/ir/*``, not committed) shows each partition's current
entering at three points of each M6 supply pin, its middle and its two ends,
where the VDD stacks on M7 and the VDD bump columns stand closer than those
of VSS. A grid with M7 stack pairs at those points, VSS bumps in the VDD
columns and 2.0 um M8 and M9 straps gave 1.53% on VDD and 1.55% on VSS on
Q3's floorplan (``build/signoff/ir/c6``), but that grid is not in the
committed flow.

Not run: a grid change that meets 2.2% on both rails, and the drc check of
such a grid. The top's drop stays listed in ``signoff/pending``.
