# the product that make builds: PRODUCT=w6 (default) is the six-way engine of releases 1.1 and 1.2,
# PRODUCT=w4 the four-way derivative. The product chooses the sizing file that every source list
# compiles first (synthesis of both levels, the gate-level benches, the equivalence reference and
# revision B's copy), the build folder, the sign-off configurations and the top's bump map.
# included by the top-level Makefile before the levels' stage rules
PRODUCT ?= w6
SIZING_SV := rtl/sizing/mapping_sizing_$(PRODUCT).sv
ifeq ($(PRODUCT),w6)
PRODUCT_BUILD := build
PRODUCT_SUFFIX :=
else ifeq ($(PRODUCT),w4)
PRODUCT_BUILD := build/w4
PRODUCT_SUFFIX := _w4
else
$(error PRODUCT=$(PRODUCT) names no product; w6 and w4 are known)
endif
ifeq ($(wildcard $(SIZING_SV)),)
$(error $(SIZING_SV), the sizing file of product $(PRODUCT), is missing)
endif

SLICE_BUILD ?= $(PRODUCT_BUILD)/mapping_slice
TOP_BUILD ?= $(PRODUCT_BUILD)/mapping_engine
SLICE_CONFIG := signoff/mapping_slice$(PRODUCT_SUFFIX).toml
TOP_CONFIG := signoff/mapping_engine$(PRODUCT_SUFFIX).toml
TOP_BUMPS ?= signoff/mapping_engine$(PRODUCT_SUFFIX).bumps.toml
# the flow's Tcl reads the product from the environment for its product's settings
export FLOW_PRODUCT := $(PRODUCT)
