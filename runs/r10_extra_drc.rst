R10: the kit's extra DRC rules on the layouts of both releases
===============================================================

The sign-off command leaves the kit's extra DRC rules out of a release of over 10,000 cells. They were run once on each release's final GDS with ``signoff run --only drc`` on a copy of the sign-off configuration with ``[decks] extra_rules = true`` and ``[files]`` naming a copy of that layout, each with its own ``--out``:

===============================  ===================  ==========  ===========  ==========
Layout                           Commit               Time        Markers      Verdict
===============================  ===================  ==========  ===========  ==========
release 1.0 (R06 and R07)        d0d144e              1,423 s     0            pass
release 1.1 (R09)                d7e5aa8              1,487 s     0            pass
===============================  ===================  ==========  ===========  ==========

Both runs read the main rules and the extra rules in six parts (``extra0`` to ``extra5``), with the GDS first held to the database. From the log of the run on release 1.1:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1487 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

No marker needed a fix or a reason. Not checked: the inside of the SRAM macros, which the deck takes as black boxes, and the density rules, which the configuration does not ask for.
