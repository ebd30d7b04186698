ECO patches
===========

A metal-only change of a frozen layout is kept here as a patch of rtl/
(``patch -p1``). make applies every ``*.patch`` in name order to a copy of
rtl/ in build/eco/rtl, and the ECO stage maps the registers that changed onto
the layout's spare cells. With no patch the stage uses no spare and changes no
mask. Release 1.4 carries no patch, since the fix of release 1.3 is part of
rtl/ again.
