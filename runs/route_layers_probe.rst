.. ---------------------------------------------------------------------------
.. route_layers_probe.rst : routability of the placement by layer settings
.. ---------------------------------------------------------------------------

======================================
Routability of the placement by layers
======================================

1 Runs
======

The placement of bb7d703 (run place_integrated, no clock tree) was routed
globally with three layer settings, each followed by the router's
routability check, which routes a copy in detail without timing. The
probes ran from a scratch script on the saved database and changed nothing
in the flow.

2 Results
=========

.. table:: Global route of the bb7d703 placement

   =================================  ========  =====  ==========================  =================
   Signal layers, adjustments         Die over  Peak   First detailed routing      Check
   =================================  ========  =====  ==========================  =================
   Metal2 to Metal5, 0.65 0.50 0.15   8%        227%   not run                     flow setting
   Metal2 to Metal5, 0.30 0.30 0.15   9%        213%   42,325 violations           will not route
   Metal1 to Metal5, M1 0.50 as well  6%        277%   139,699 violations          will not route
   =================================  ========  =====  ==========================  =================

With the smaller reservations on Metal2 and Metal3 the first detailed
routing left 42,325 violations, against 133,649 for the flow's setting on
the c007fd0 placement (``global_route_design.rst``). Metal1 signals made it
three times worse, as they block the cells' pins. The crowded places of
the best probe lie along the bottom edges of the east label banks, inside
the macro outline where their Metal2 pins are, and at the west mouths of
the east channels:

::

   (2995.1, 922.0) (3052.5, 978.3) um: 910 violations, 0 nets
   (2879.9, 922.0) (2937.7, 978.3) um: 777 violations, 0 nets
   (2822.3, 863.9) (2879.9, 921.7) um: 1024 violations, 108 nets

3 Not done
==========

The pin access of the 512x64 macros on their bottom edge, the capture
flops fixed in front of the pins and the grid's straps in the channels are
the first suspects; none was checked. No probe reached a routable result,
so no setting was changed in the flow.
