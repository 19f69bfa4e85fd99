# checks that run the design tools, included by the top-level Makefile
include tools/equivalence.mk
include tools/gatesim.mk
include tools/measure.mk
include tools/bench.mk
include tools/trace.mk
