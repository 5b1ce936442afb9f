Pictures
========

``make doc-images`` draws these from each level's final DEF, with ``flow/common/image.tcl``. The
committed ones come from both levels built with the scripts of commit ad8e910 (run levels-2), the
top before its ECO stage.
