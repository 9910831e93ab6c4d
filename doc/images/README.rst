Images
======

Every picture is drawn by ``make -f flow/Makefile picture``
(``flow/picture.tcl``, OpenROAD GUI offscreen) from the database given as
``PICTURE_DB``, with the kind given as ``PICTURE_KIND``. North is up. The
picture is then reduced to 1,000 pixels across and 64 colours with
ImageMagick 7, so that each stays under 250 kB:

::

    magick build/picture/NAME.png -alpha remove -alpha off -resize 1000x \
        -colors 64 PNG8:doc/images/NAME.png

=========================  ==========  ====================================  ===========================
picture                    kind        database                              run record
=========================  ==========  ====================================  ===========================
``routed.png``             routed      run ``rev13``, ``8_eco.odb``          ``runs/release_1_1.rst``
``congestion_routed.png``  congestion  run ``rev12``, ``7_eco.odb``          ``runs/eco_rev11.rst``
``placement_rev9.png``     placement   run ``rev9``,                         ``runs/merge_timing4.rst``
                                       ``3_6_place_repair_timing.odb``
``congestion_rev9.png``    congestion  run ``rev9``,                         ``runs/merge_timing4.rst``
                                       ``3_6_place_repair_timing.odb``
``placement_rev6.png``     placement   run ``rev6``,                         ``runs/merge_timing3.rst``
                                       ``3_6_place_repair_timing.odb``
``congestion_rev6.png``    congestion  run ``rev6``,                         ``runs/merge_timing3.rst``
                                       ``3_6_place_repair_timing.odb``
=========================  ==========  ====================================  ===========================

The placement kind shows macros green with their instance names and
standard cells grey, with taps, wires and supply straps hidden. The routed
kind adds the signal wires. The congestion kind is the GUI's RUDY estimate
of routing demand over the placement, blue low to red high. The macros
read high because their obstructions count as demand.

``routed.png`` is release 1.1, the database ``8_eco`` of run ``rev13``
(RTL of commit bd956a3, skew stage of commit d60b658).
``congestion_routed.png`` is drawn from the ECO round's ``7_eco.odb`` of
run ``rev12``, release 1.0, whose wires its ``8_eco`` keeps. The RUDY estimate is highest in
the band south of the data banks, in the east, where the ECO rounds'
rerouted nets lost the most. These two replace the pictures of run
``rev10``'s ``6_final``.

The ``rev6`` pictures show the repaired placement of timing attempt 3 (RTL
of commit dc6ad2a), and the ``rev9`` pictures that of timing attempt 4
(RTL of commit fb1d7bd). In both the estimated demand is highest south of
the data banks, in the east. On rev9 the cell density over a 4 x 3 grid of
the core peaks at 59.7% in the centre, against 57.7% over the core
(``runs/rev9/place_density.txt``).

The placement and RUDY pictures of run ``first_full_pass``
(``placement.png`` and ``congestion_estimate.png``, drawn from its
``4_cts.odb``, RTL of commit c47b82a) were removed because no document
cites them. Global routing of that database ended with no overflow
(``runs/first_full_pass/congestion.txt``).
