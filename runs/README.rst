Runs
====

Each row is a run that decided something. Slacks are at the slow corner in
mode func. Placement figures use ideal clocks. The records beside this file
give the paths and the causes.

=======  ========  ===========  ==========  =========  ========  ========  =====  ==============  ==========================
commit   level     stage        WNS (ps)    TNS (ps)   hold      overflow  DRC    area (µm²)      record
=======  ========  ===========  ==========  =========  ========  ========  =====  ==============  ==========================
44a5e08  det_tile  placement    +55.6       0          n/a       0         n/a    5,053 cells     ``sizing.rst``
44a5e08  vaasa_det placement    +75.7       0          +0.5 ps   n/a       n/a    top logic only  ``sizing.rst``
=======  ========  ===========  ==========  =========  ========  ========  =====  ==============  ==========================
