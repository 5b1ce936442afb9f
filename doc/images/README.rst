Pictures
========

``make doc-images`` draws these from the placed databases, with ``flow/common/image.tcl``. The
committed ones come from the placement runs beatrice-place-3 and quadrant-place-3 (commit 5195375).
