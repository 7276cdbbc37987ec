.. ==========================================================================
.. README.rst
.. Change set of the highlight-recovery revision
.. ==========================================================================

=============================
Highlight Recovery Revision
=============================

``rgbw_demosaic_hr`` is built from the frozen base sources and the change set
in this folder. ``make hr-sources`` copies ``rtl/`` and ``tb/`` into
``build/hr/src`` and applies ``rtl.patch`` and ``tb.patch`` there with
``patch -p1``. A hunk that fails, or that needs fuzz or an offset, stops the
build. ``files.txt`` lists the revision's sources in compile order, and
``bench.json`` its bench runs and time budget.

``design.json`` is written by ``make_design.py`` from the base's
``design.json``, ``files.txt`` and ``bench.json``, and is not edited by hand.
After a change to any of them, run ``python3 eco/hr/make_design.py`` and
commit the result: ``make hr-sources`` fails while the committed file differs
from the generator's output.

Every target takes the revision with ``REVISION=hr``, for example
``make REVISION=hr test`` or ``make REVISION=hr signoff``. The flow runs as
variant ``hr`` with the base's floorplan, pins, grid and clock scripts, and
writes to ``build/flow/results/ihp-sg13g2/rgbw_demosaic/hr``. Its registers
map to ``sg13g2_dfrbpq_1`` and its scan twin, where the base has
``sg13g2_dfrbp_1`` (``Revision synthesis`` in ``flow/config.mk``). Sign-off
reads ``signoff/rgbw_demosaic_hr.toml``, which holds the die, core and pins
to the base's final layout. ``make REVISION=hr signoff`` writes that start as
DEF from the base's final database, under the revision's top name, since
sign-off looks the start's top up by the revision's name.
