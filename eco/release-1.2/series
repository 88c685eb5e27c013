# Release 1.2 patches, applied in this order to a copy of the release 1.1 sources
rtl.patch
model.patch
tb.patch
bench.patch
