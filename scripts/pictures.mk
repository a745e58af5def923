# ============================================================================
# pictures.mk : reduced pictures for the documents
# ============================================================================

PICTURE_WIDTH   ?= 800
PICTURE_SIZE_KB ?= 150
PICTURE_STREAM  ?= klayout -zz

# Built picture, the final layout that it shows, and the committed copy
IR_MAPS      := $(BUILD)/checks/ir
DOC_PICTURES := $(TOP_DIR)/tcu_final.png:$(TOP_DIR)/final/tcu.def:doc/tcu_layout.png \
                $(PART_DIR)/tcu_part_final.png:$(PART_DIR)/final/tcu_part.def:doc/tcu_part_layout.png \
                $(IR_MAPS)/tcu.VDD.png:$(TOP_DIR)/final/tcu.def:doc/ir/tcu.VDD.png \
                $(IR_MAPS)/tcu.VSS.png:$(TOP_DIR)/final/tcu.def:doc/ir/tcu.VSS.png \
                $(IR_MAPS)/tcu_part.VDD.png:$(PART_DIR)/final/tcu_part.def:doc/ir/tcu_part.VDD.png \
                $(IR_MAPS)/tcu_part.VSS.png:$(PART_DIR)/final/tcu_part.def:doc/ir/tcu_part.VSS.png

.PHONY: pictures

# From the pictures already built, which part-picture, top-layout and
# check-ir-maps draw, so that no layout stage runs again here
pictures:
	$(PICTURE_STREAM) -rd pictures="$(strip $(DOC_PICTURES))" -rd width=$(PICTURE_WIDTH) \
	    -rd limit=$(PICTURE_SIZE_KB) -r scripts/doc_pictures.py
