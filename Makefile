SIGNOFF_JOBS ?= 8
CONFIG       := signoff/srb.toml

.PHONY: all test function bench early xcheck model signoff clean-signoff open_views

all: place

include flow/flow.mk
include model/murphi/model.mk
include tests/cases/cases.mk

# CONTINUOUS INTEGRATION
test:
	scripts/ci.sh

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

xcheck:
	scripts/xcheck.sh

# CONSTRAINTS ON THE PLACED DATABASE
early: $(FLOW_STAGES)/3_2_scan_stitch.odb
	signoff run $(CONFIG) --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early

# HAND-OFF VIEWS OPENED IN THE TOOLS THAT INTEGRATION USES
open_views:
	scripts/open_views.sh

# SIGN-OFF
signoff:
	scripts/signoff.sh

# RELEASE 1.0 WITH THE FENCE MEND (outside CI; eco/fence_reset/run.sh)
.PHONY: fence_reset_tree fence_reset_function fence_reset_signoff fence_reset_release
fence_reset_tree fence_reset_function fence_reset_signoff fence_reset_release: fence_reset_%:
	eco/fence_reset/run.sh $*
