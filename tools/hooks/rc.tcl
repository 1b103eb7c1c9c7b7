# laypnr estimates wires from extraction rules once it has them. The kit's calibre rules at the
# max corner stand in for sign-off's slow-corner extraction; its spef_extractor rules give about
# half the capacitance.
set_extraction_rules_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Repair and placement work at the effort that the settings name.
set_effort $layout_effort
