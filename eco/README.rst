Late-change patch
=================

The late change keeps the centre candidate of the motion search unless
another candidate's SAD is lower by more than one eighth of the centre's
(block specification, Selection). The base revision and the late-change
revision are both delivered, so the repository holds the base and
``late_change.patch`` turns a copy of it into the other revision.

What the patch changes
----------------------

========================== ==========================================================
file                       change
========================== ==========================================================
``rtl/best_update.sv``     the threshold on the load path of the best register becomes
                           ``sad[0] - (sad[0] >> 3)``, which is ``c - floor(c/8)``
``rtl/oropesa_pkg.sv``     ``BLOCK_ID`` becomes 0x4F490101, so ``ID`` reads the late
                           change's revision
``model/oropesa_model.py`` the late change is the default of ``BlockModel`` and
                           ``search``
``tb/oropesa_tb.sv``       ``+eco`` selects ``ir_eco.hex`` in every run that loads a
                           case, the run ``threshold`` is added, and the expected
                           ``ID`` is 0x4F490101
``design.json``            ``+eco`` on every run but ``errors``, and the run
                           ``+test=threshold +eco``
========================== ==========================================================

The model gives each revision's ``ID`` from its ``late_change`` setting, so
its default carries the new value too. Nothing else in the RTL changes. The
centre loads the best register alone, one cycle ahead of the other
candidates, so the subtract sits on that load path and not in series with
the compares.

Applying it
-----------

``eco.mk`` is a make fragment for the Makefile. ``make eco-src`` copies
``design.json``, ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and the
specification to ``build/eco/src`` (``ECO_SRC``), applies the patch there
with ``patch -p1`` and rewrites the copy's ``design.json``. The copy is
redone only when one of those files or the patch changes, and a patch that
does not apply stops the target.

The sign-off command reads every path of a ``design.json`` from the project
root and runs the bench from there. ``relocate_design.py`` therefore prefixes
each path that exists in the copy with ``build/eco/src/`` and adds
``+cases=build/eco/src/tests/cases`` to every run, because the bench would
otherwise read the base cases. The flow settings and constraints are not
copied, so they keep the base paths.

``make eco-bench`` runs the lock, design and bench checks of the sign-off
on the copy through ``signoff/oropesa_isp_eco.toml``, with its report in
``build/signoff/eco_bench``. That configuration reads the copy's
``design.json`` through its ``eco_src`` setting, which ``eco-bench`` passes
on from ``ECO_SRC``.

By hand, from the project root::

    mkdir -p build/eco/src
    cp --parents design.json doc/spec.rst doc/units.rst rtl/*.sv tb/*.sv model/*.py \
      $(find tests/cases -type f) build/eco/src/
    patch -p1 -d build/eco/src < eco/late_change.patch
    python3 eco/relocate_design.py build/eco/src
