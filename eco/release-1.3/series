# Release 1.3 patches, applied in this order to a copy of the release 1.2 sources
rtl.patch
tb.patch
unit.patch
