# Reference model and testbench vectors

PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model-test vectors vectors-check

# Run the model's unit tests
model-test:
	$(PYTHON) model/test_model.py

# Write the vector files of every testbench run
vectors:
	$(PYTHON) model/gen_vectors.py --output tests/cases

# Regenerate the vectors and compare them with the committed files
vectors-check:
	rm -rf $(MODEL_BUILD)/vectors
	$(PYTHON) model/gen_vectors.py --output $(MODEL_BUILD)/vectors
	@count=0; \
	for generated in $(MODEL_BUILD)/vectors/*.txt; do \
	    committed=tests/cases/$$(basename $$generated); \
	    cmp $$generated $$committed || { echo "vectors-check: $$committed differs from the model"; exit 1; }; \
	    count=$$((count + 1)); \
	done; \
	test $$count -gt 0 || { echo "vectors-check: no vector files generated"; exit 1; }; \
	echo "vectors-check: $$count files equal the model"
