# Release 1.1 patches, applied in this order to a copy of the release 1.0 sources
model.patch
parser_allocator.patch
rtl.patch
tb.patch
tb_mutants.patch
unit.patch
