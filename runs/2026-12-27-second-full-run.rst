Second full run on the 1.1 flow
===============================

``make signoff`` with ``RECORD=1`` was started from a clean clone of c04d162 at 06:25:43 UTC,
with an empty ``build/`` linked to a scratch folder and the default thread counts. c04d162 adds
to the first full run's flow (``runs/2026-12-27-full-run.rst``, 3fec289) the top's case
analysis on ``u_stats/scale_value[31]`` (e6a54dd), the closing stage's later rounds
(``runs/2026-12-27-closing-stage-runtime.rst``) and two spares more at the top's write-decode
site. Later commits change tests, records and ``make signoff``'s ``RELEASE`` option, and no
layout.

Host load: for its first 65 minutes the closing stage's trial on the first run's ECO top ran
beside it at 4 threads, and for 4 minutes a flat timing session (one thread). The load was
sampled each minute (``build/signoff_run/load.txt``).

The run had not ended when this record was written.
