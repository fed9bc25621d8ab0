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

At ``EVENT_QUEUE_DEPTH`` = 48 the next synthesis (``make synth``, commit
c9c5dfa with the RTL of the working tree) gave:

=============  ========  ==================  =======  ===================  ====================
Level          Cells     Without buffers     Flops    Cell area (um2)      With scan flops (um2)
=============  ========  ==================  =======  ===================  ====================
core_router    16,355    14,266              3,208    276,830              323,395
pleione_er     11,778    10,890              2,638    209,837              248,128
=============  ========  ==================  =======  ===================  ====================

The core router is 2% over its plan of 16,000 and the top 21% under its plan
of 15,000, with the parameter at its bound. The committed RTL at 22697b2
synthesizes to 16,584 cells in the core router (the count in its sign-off
run), and the cluster holds 4 x 16,584 + 11,778, about 78,100 cells before
the tree and repair.
