Run r31: ECO sizing beyond the cell outline
===========================================

Release run r29 ended its ECO 0.041 ns short of setup at the slow corner, on
two endpoints in ``u_phase``. Its slow passes repair setup by sizing alone,
and resized two cells. The kit's platform settings set
``MATCH_CELL_FOOTPRINT``, so that ``repair_timing`` takes only cells of the
same outline, and sg13g2 has almost none for a larger drive. be19661 lifted
the setting for the setup repair of the hold passes.

Run r31 was ``make signoff`` in a clone of be19661, with a build folder copied
from r29 up to the route stage, so that the ECO stage alone ran again. Its
setup and fast passes repeated r29's. In the slow passes ``repair_timing``
ran without ``-match_cell_footprint``::

  repair_timing -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -setup -sequence sizeup,swap -verbose

and still resized one cell in the first slow pass and none in the second.
Its pin swaps made the path worse and were taken back. The ECO ended as r29's
did::

  eco: after slow setup WNS -0.041 TNS -0.042 hold WNS 0.187 TNS 0.000 ns

The repair judges a cell that it resizes on a placement estimate of that
cell's nets, against the extracted wires of the rest, and found no larger
cell that paid for itself on the carry chain of ``u_phase``. r31 was stopped
before the finish stage, and d818cda reverts be19661. The last 0.041 ns was
taken instead by the designed clock offset of the ``skew-eco`` stage (release
run record r29).
