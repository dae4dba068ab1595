# Proof of release 2.0's gated units against release 1.2's RTL, unit by unit

EQUIV_RELEASE_DIR = $(BUILD)/equiv_release
comma := ,
EQUIV_RELEASE_COMMIT = 3f6835a
EQUIV_RELEASE_UNITS = regfile_unit ldb_deskew_fifo

# Release 1.2's units had no scan_en port. The reference copy gets one,
# unread, so that both designs have the same ports. Release 1.2's FIFO at a
# depth two larger has the entries and link A delay of this one, so the
# reference copy's default depth is raised by two.
.PHONY: equiv-release
equiv-release:
	rm -rf $(EQUIV_RELEASE_DIR) && mkdir -p $(EQUIV_RELEASE_DIR)/old $(EQUIV_RELEASE_DIR)/job/in
	git archive $(EQUIV_RELEASE_COMMIT) rtl | tar -x -C $(EQUIV_RELEASE_DIR)/old
	sed -i 's/^\(  input  logic *\)rst_n,$$/&\n\1scan_en,/' $(EQUIV_RELEASE_DIR)/old/rtl/ldb_regfile.sv
	sed -i 's/^\(  input  logic *\)rst_wr_n,$$/&\n\1scan_en,/' $(EQUIV_RELEASE_DIR)/old/rtl/ldb_deskew_fifo.sv
	grep -q scan_en $(EQUIV_RELEASE_DIR)/old/rtl/ldb_regfile.sv
	grep -q scan_en $(EQUIV_RELEASE_DIR)/old/rtl/ldb_deskew_fifo.sv
	sed -i 's/^\(  parameter int DESKEW_DEPTH = \)32$$/\134/' $(EQUIV_RELEASE_DIR)/old/rtl/ldb_deskew_fifo.sv
	grep -q '^  parameter int DESKEW_DEPTH = 34$$' $(EQUIV_RELEASE_DIR)/old/rtl/ldb_deskew_fifo.sv
	grep -q '^  parameter int DESKEW_DEPTH = 32$$' rtl/ldb_deskew_fifo.sv
	$(call run_unit_reference,regfile_unit,$(EQUIV_RELEASE_DIR)/job/in/regfile_unit_old.v,$(EQUIV_RELEASE_DIR)/regfile_unit_reference.log,\
	  $(addprefix $(EQUIV_RELEASE_DIR)/old/rtl/,ldb_sync.sv ldb_reset_sync.sv ldb_regfile.sv) tests/equiv_release/regfile_unit.sv)
	$(call run_unit_reference,ldb_deskew_fifo,$(EQUIV_RELEASE_DIR)/job/in/ldb_deskew_fifo_old.v,$(EQUIV_RELEASE_DIR)/ldb_deskew_fifo_reference.log,\
	  $(addprefix $(EQUIV_RELEASE_DIR)/old/rtl/,ldb_sync.sv ldb_deskew_fifo.sv))
	$(call run_unit_synth,regfile_unit,$(EQUIV_RELEASE_DIR)/job/in/regfile_unit_new.v,$(EQUIV_RELEASE_DIR)/job/in/regfile_unit_stages,\
	  $(EQUIV_RELEASE_DIR)/regfile_unit_synth.log,rtl/ldb_sync.sv rtl/ldb_reset_sync.sv rtl/ldb_bank_gate.sv rtl/ldb_regfile.sv tests/equiv_release/regfile_unit.sv)
	$(call run_unit_synth,ldb_deskew_fifo,$(EQUIV_RELEASE_DIR)/job/in/ldb_deskew_fifo_new.v,$(EQUIV_RELEASE_DIR)/job/in/ldb_deskew_fifo_stages,\
	  $(EQUIV_RELEASE_DIR)/ldb_deskew_fifo_synth.log,rtl/ldb_sync.sv rtl/ldb_bank_gate.sv rtl/ldb_deskew_fifo.sv)
	$(call write_unit_equiv_job,$(EQUIV_RELEASE_DIR)/job/regfile_unit.yaml,regfile_unit,in/regfile_unit_old.v,in/regfile_unit_new.v,clk,arst_n: 0)
	$(call write_unit_equiv_job,$(EQUIV_RELEASE_DIR)/job/ldb_deskew_fifo.yaml,ldb_deskew_fifo,in/ldb_deskew_fifo_old.v,in/ldb_deskew_fifo_new.v,clk_wr$(comma) clk_rd,rst_wr_n: 0$(comma) rst_rd_n: 0)
	@failed=0; for unit in $(EQUIV_RELEASE_UNITS); do \
	  if ( $(call run_equiv,$$(realpath $(EQUIV_RELEASE_DIR)/job),$$unit.yaml) ) > $(EQUIV_RELEASE_DIR)/$$unit.log 2>&1; \
	  then echo "equiv-release $$unit: equivalent"; else echo "equiv-release $$unit: FAILED"; tail -n 3 $(EQUIV_RELEASE_DIR)/$$unit.log; failed=1; fi; \
	done; test $$failed = 0
