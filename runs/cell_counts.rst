Cell counts and the event queue depth
=====================================

The specification plans about 16,000 cells per core router and 15,000 in the
top, and lets ``EVENT_QUEUE_DEPTH`` move between 24 and 48 to come near them.
The first synthesis of each level, at the slow corner with registers kept,
was run with ``make synth`` at ``EVENT_QUEUE_DEPTH`` = 32.

=============  ========  ==================  =======  ===================  ====================
Level          Cells     Without buffers     Flops    Cell area (um2)      With scan flops (um2)
=============  ========  ==================  =======  ===================  ====================
core_router    12,416    10,869              2,508    212,748              249,160
pleione_er     11,503    10,812              2,480    200,871              236,898
=============  ========  ==================  =======  ===================  ====================

The top's count leaves the four core routers out as boxes. Both levels are
below their plan at a depth of 32. The depth acts only on the core router (the
event and tag queues), so it is set to its upper bound of 48 to come nearest
16,000 cells. The top stays near 11,500 cells whatever the depth, about 3,500
below its plan, and no logic is added to close that gap.
