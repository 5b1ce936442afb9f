Pictures
========

``make doc-images`` draws these from each level's final DEF, with ``flow/common/image.tcl``. The
committed ones come from both levels built with the scripts of commit 083226b, the top after its ECO
stage, the layout of release 1.0.

``make doc-images-sp`` draws ``quadrant_sp-final.png`` and ``beatrice_sp-final.png`` in the same way from revision
2.0's final DEFs.
