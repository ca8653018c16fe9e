# Pin table of the integration notes
# The table is written from the routed top and must match the committed copy.
# PIN_TABLE_DEF and PIN_TABLE_CONFIG may name other copies, to see the check fail on them.
PIN_TABLE_DEF ?= $(BUILD)/dqm_top/final.def
PIN_TABLE_CONFIG ?= signoff/dqm_top.toml
PIN_TABLE_SOURCES := designs/dqm_top.json $(PIN_TABLE_CONFIG) signoff/dqm_top.limits.toml constraints/dqm_top.sdc

.PHONY: check_pin_table
checks: check_pin_table

check_pin_table: doc/pin_table.py $(PIN_TABLE_SOURCES)
	@mkdir -p $(BUILD)/doc
	@rm -f $(BUILD)/doc/pin_table.rst
	@status=0; python3 doc/pin_table.py --def $(PIN_TABLE_DEF) --design designs/dqm_top.json \
	  --config $(PIN_TABLE_CONFIG) --sdc constraints/dqm_top.sdc --out $(BUILD)/doc/pin_table.rst \
	  > $(BUILD)/doc/pin_table.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK pin_table PASS' $(BUILD)/doc/pin_table.log; then \
	  grep -h '^CHECK pin_table FAIL' $(BUILD)/doc/pin_table.log \
	    || { cat $(BUILD)/doc/pin_table.log; echo "CHECK check_pin_table FAIL: the generator ended with status $$status"; }; \
	  exit 1; \
	fi; \
	if ! cmp -s $(BUILD)/doc/pin_table.rst doc/pin_table.rst; then \
	  diff doc/pin_table.rst $(BUILD)/doc/pin_table.rst | head -20 || true; \
	  echo "CHECK check_pin_table FAIL: doc/pin_table.rst differs from the table of $(PIN_TABLE_DEF) and $(PIN_TABLE_CONFIG)"; \
	  exit 1; \
	fi; \
	echo "CHECK check_pin_table PASS: doc/pin_table.rst matches $(PIN_TABLE_DEF)"
