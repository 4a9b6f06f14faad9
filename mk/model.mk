PYTHON ?= python3
MODEL_UNITS_DIR ?= build/model_units

.PHONY: model model-cases model-units model-check model-study model-tables

model: model-check model-units model-tables

model-cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-units:
	$(PYTHON) model/gen_units.py --out $(MODEL_UNITS_DIR)

# the RTL's reliability tables, held to the model; write them with model/gen_tables.py
model-tables:
	$(PYTHON) model/gen_tables.py --check

model-check:
	$(PYTHON) model/check_model.py --cases tests/cases

model-study:
	$(PYTHON) model/ser_study.py --out model/ser_study.txt --first-slot-seeds 64 --validity-seeds 64 \
		--later-seeds 16 --drop 39 18 4 --drop 78 8 -6

