# Reference model and test vectors

MODEL_PYTHON ?= python3

.PHONY: cases t4-cases t4-cases-check model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py tests/cases

# Cases of the four-tap derivative, and a check that the committed ones are
# what the generator writes today
t4-cases:
	$(MODEL_PYTHON) model/gen_cases.py --taps 4 tests/cases_t4

t4-cases-check:
	rm -rf $(BUILD)/t4/model/cases_t4
	mkdir -p $(BUILD)/t4/model
	$(MODEL_PYTHON) model/gen_cases.py --taps 4 $(BUILD)/t4/model/cases_t4 > $(BUILD)/t4/model/cases_t4.log
	diff -r -x README.rst tests/cases_t4 $(BUILD)/t4/model/cases_t4

model-test:
	$(MODEL_PYTHON) model/test_model.py
