Pictures
========

``make doc-images`` draws these from each level's final DEF, with ``flow/common/image.tcl``. The
committed ones come from the routed levels of runs quadrant-route-3 (with the memory pairs two grid
steps apart) and beatrice-route-1, built with the scripts of commit 096e17b.
