# Release views

Abstracts (LEF) and timing views (Liberty, slow, typical and fast corners) of each level,
copied by `make release-views REVISION=base` or `REVISION=eco` from the views that the flow
writes (`make views`, one session per corner). They are generated files: do not edit them.
Sign-off's `rebuilt` check holds each one equal to the view that a new build writes, the LEF
exactly and the Liberty figures within 1% or 0.5 ps. Their use is described in the
integration notes (Release views).
