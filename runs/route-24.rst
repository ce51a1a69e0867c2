Route-24: a fresh build of aa368b7, whose detailed route differs from route-22's
================================================================================

Route-24 is the build of commit aa368b7 in a fresh clone with an empty
build folder (``make gds THREADS=8``), 9,191 s with other runs beside it.
It was made to have route-23's layout from a clean clone.

The detailed route is not repeatable
------------------------------------

Commit aa368b7 changes no file that a stage up to the third repair round
reads, so route-24's stages up to there had the same inputs as route-22's.
Its detailed-route log differs from route-22's: the wire counts and the
violation counts of the router's passes are not the same, and every stage
after it differs as well. So two builds of one commit at eight threads do
not give the same layout, and route-23's sign-off results say nothing of
route-24. Whether the databases already differed before the detailed
route was not checked.

After it
--------

Route-24's build folder was brought forward to commit 424f10f, and
``make gds`` started again from the limits stage. The machine was replaced
before that run and its sign-off were read; its build folder and logs were
lost, and no figure of route-24 after the detailed route is kept. It was
not signed off.
