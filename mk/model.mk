.PHONY: model
model:
	scripts/run_model.sh
