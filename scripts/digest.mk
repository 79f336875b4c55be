# ----------------------------------------------------------------------
# digest.mk   base digest targets of venc
# ----------------------------------------------------------------------

# The change is built on the released base only. base-digest records the
# placement and fill of a routed database, and check-base-digest fails
# when a database differs from the record, as in
# make check-base-digest DATABASE=build/damaged/final.odb
DATABASE    ?= $(BUILD_DIR)/final.odb
DIGEST      ?= eco/fill_word/base_digest.txt
DIGEST_RUN  := openroad -python -no_init -exit -threads 1

.PHONY: base-digest check-base-digest

base-digest:
	MODE=write DATABASE=$(DATABASE) DIGEST=$(DIGEST) $(DIGEST_RUN) scripts/base_digest.py

check-base-digest:
	MODE=check DATABASE=$(DATABASE) DIGEST=$(DIGEST) $(DIGEST_RUN) scripts/base_digest.py
