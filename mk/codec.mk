# ----------------------------------------------------------------------------
# codec.mk   Codec unit testbench at each candidate count
# ----------------------------------------------------------------------------

CODEC_RTL        := rtl/tcon_pkg.sv rtl/codec_step.sv rtl/codec_lane.sv rtl/frame_encoder.sv rtl/frame_decoder.sv
CODEC_BENCH      := tests/unit/codec_tb.sv
CODEC_CASES      := tests/cases/codec/groups.hex tests/cases/codec/words.hex
CODEC_CANDIDATES := 2 4 8
CODEC_RUNS       := $(addprefix unit-codec-,$(CODEC_CANDIDATES))

.PHONY: unit-codec $(CODEC_RUNS)

unit-codec: $(CODEC_RUNS)

# Vectors from the reference model
$(CODEC_CASES) &: tests/cases/codec/make_vectors.py model/codec.py
	python3 tests/cases/codec/make_vectors.py

$(CODEC_RUNS): unit-codec-%: $(CODEC_CASES) $(CODEC_RTL) $(CODEC_BENCH)
	mkdir -p $(BUILD)/codec
	$(SIM) $(SIM_FLAGS) -GCANDIDATES=$* --top codec_tb $(CODEC_RTL) $(CODEC_BENCH) > $(BUILD)/codec/unit_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/codec/unit_$*.log; exit 1; }
	! grep -q 'BENCH FAIL' $(BUILD)/codec/unit_$*.log
	grep -x 'BENCH PASS' $(BUILD)/codec/unit_$*.log
