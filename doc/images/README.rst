Pictures
========

``make doc-images`` draws these from each level's final DEF, with ``flow/common/image.tcl``. The
committed ones come from both levels built with the scripts of commit 55d58fe, the top after its ECO
stage, whose figures are in runs quadrant-compact-3 and beatrice-compact-2.
