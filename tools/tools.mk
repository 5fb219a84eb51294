# Tool commands and presence

POPPY ?= poppy

.PHONY: tools-present

# Stop early when a tool of the image is missing
tools-present:
	@for tool in $(firstword $(SYNTH)) $(firstword $(EQCHECK)) $(firstword $(LAYPNR)) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"
