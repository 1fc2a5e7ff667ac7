.PHONY: model-run model-faults

model-run:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults
