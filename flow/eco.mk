# METAL REVISION STAGE
# A revision's layout is its grade's routed base with the patch connected to
# spare cells: no cell is added, moved or resized. Only the nets whose pins
# change are routed again, in a scratch session that holds every other wire,
# and their routes are spliced into the base's DEF.
ifneq ($(REVISION),)
ECO_BASE_DIR = $(BUILD)/$(BASE_NAME)/layout
ECO_LOGIC = eco/$(REVISION)_logic.py
ECO_SCRIPTS = flow/eco_query.tcl flow/eco_map.py flow/eco_apply.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_final.tcl
ECO_REACH_UM = 40
ECO_ENV = ECO_BASE=$(ECO_BASE_DIR) ECO_DIR=$(LAYOUT_DIR) LAYOUT_DIR=$(LAYOUT_DIR)

# The base is built by its own rules, with no revision named
BASE_MAKE = env -u LAYOUT_DIR -u LAYOUT_NETLIST -u LAYOUT_SDC $(MAKE) GRADE=$(GRADE) REVISION=
$(ECO_BASE_DIR)/final.odb: FORCE
	$(BASE_MAKE) layout-final
$(ECO_BASE_DIR)/final.spef: $(ECO_BASE_DIR)/final.odb ;

ECO_INPUTS := $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.spef $(ECO_BASE_DIR)/scan_chains.txt $(ECO_LOGIC) $(ECO_SCRIPTS) $(LAYOUT_SETTINGS)
$(LAYOUT_HASH)/eco: $(ECO_INPUTS) layout-force
	$(call input_hash,$@,$(ECO_INPUTS) $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef \
  $(LAYOUT_DIR)/final.json $(LAYOUT_DIR)/grt.json $(LAYOUT_DIR)/route.json $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_HASH)/eco
	cp $(ECO_BASE_DIR)/scan_chains.txt $(ECO_BASE_DIR)/floorplan.json $(LAYOUT_DIR)/
	python3 flow/eco_map.py --patch $(ECO_LOGIC) --grade "$(GRADE)" --requests $(LAYOUT_DIR)/anchor_requests.txt
	$(ECO_ENV) $(call run_pnr,flow/eco_query.tcl,$(LAYOUT_DIR)/eco_query.log)
	python3 flow/eco_map.py --patch $(ECO_LOGIC) --grade "$(GRADE)" --anchors $(LAYOUT_DIR)/anchors.tsv \
	  --cells $(LAYOUT_DIR)/cells.tsv --spares $(LAYOUT_DIR)/spares.tsv \
	  --reach $(ECO_REACH_UM) --edits $(LAYOUT_DIR)/edits.tcl --report $(LAYOUT_DIR)/spares_used.json
	$(ECO_ENV) $(call run_pnr,flow/eco_apply.tcl,$(LAYOUT_DIR)/eco_apply.log)
	$(ECO_ENV) $(call run_pnr,flow/eco_route.tcl,$(LAYOUT_DIR)/eco_route.log)
	python3 flow/eco_splice.py --base $(LAYOUT_DIR)/1_connected.def --routed $(LAYOUT_DIR)/2_routed_scratch.def \
	  --nets $(LAYOUT_DIR)/changed_nets.txt --out $(LAYOUT_DIR)/3_spliced.def
	$(ECO_ENV) $(call run_pnr,flow/eco_final.tcl,$(LAYOUT_DIR)/final.log)

layout-final: $(LAYOUT_DIR)/final.odb
layout-route: $(LAYOUT_DIR)/final.odb

# Bad case of the map's check of a base cell's pin: the patch with the
# carry hold moved to the AND2's other pin, which carries the carry into
# bit 30 and not bit 30, must stop the map. For a grade whose patch connects
# a cell pin.
ECO_BAD_DIR = $(LAYOUT_DIR)/map_bad
eco-map-bad: $(LAYOUT_DIR)/final.odb
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	sed 's|"_115064_/B"|"_115064_/A"|' $(ECO_LOGIC) > $(ECO_BAD_DIR)/logic.py
	! cmp -s $(ECO_LOGIC) $(ECO_BAD_DIR)/logic.py
	python3 flow/eco_map.py --patch $(ECO_BAD_DIR)/logic.py --grade "$(GRADE)" --requests $(ECO_BAD_DIR)/anchor_requests.txt
	ECO_BASE=$(ECO_BASE_DIR) ECO_DIR=$(ECO_BAD_DIR) $(call run_pnr,flow/eco_query.tcl,$(ECO_BAD_DIR)/eco_query.log)
	! python3 flow/eco_map.py --patch $(ECO_BAD_DIR)/logic.py --grade "$(GRADE)" --anchors $(ECO_BAD_DIR)/anchors.tsv \
	  --cells $(ECO_BAD_DIR)/cells.tsv --spares $(ECO_BAD_DIR)/spares.tsv --reach $(ECO_REACH_UM) \
	  --edits $(ECO_BAD_DIR)/edits.tcl --report $(ECO_BAD_DIR)/spares_used.json 2> $(ECO_BAD_DIR)/map.err
	grep -q "not by an inverter of qn:" $(ECO_BAD_DIR)/map.err
	@echo "eco-map-bad: the map stopped: $$(cat $(ECO_BAD_DIR)/map.err)"

# The DRC windows that hold wires of the changed nets, which the DRC runs of
# the revision must read
$(LAYOUT_DIR)/changed_windows.txt: $(LAYOUT_DIR)/final.def flow/eco_windows.py
	python3 flow/eco_windows.py --def $(LAYOUT_DIR)/final.def --nets $(LAYOUT_DIR)/changed_nets.txt --out $@

layout-changed-windows: $(LAYOUT_DIR)/changed_windows.txt
DRC_NEED = $(LAYOUT_DIR)/changed_windows.txt
drc-windows: $(DRC_NEED)

.PHONY: layout-changed-windows eco-map-bad
endif
