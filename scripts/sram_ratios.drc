# Ratios on the SRAM pin nets

# Find the SRAM pins
# The macro outlines are the only cell outlines between 0.05 and 0.5 mm2. Their pins are the Metal2
# pin shapes on the outline, because the macros' inner cells carry pin shapes too. The outlines are
# taken raw, since merged they would vanish into the die outline.
logger.info('Listing every ratio on the nets of the SRAM pins')
macro_outline = polygons(189, 4).raw.with_area(50000.0, 500000.0)
macro_pins = polygons(10, 2).interacting(macro_outline.edges)
logger.info("#{macro_outline.count} SRAM outlines with #{macro_pins.count} pin shapes")

# Tag the gates on those nets with the net
# The labels name each pin of the macro's circuit in the netlist.
connect(metal2_drw, macro_pins)
connect(metal2_drw, labels(10, 25))
pin_nets = evaluate_nets(gate, { 'p' => macro_pins }, "skip(area(p) == 0); put('net', net.expanded_name)")

# Name the macro pins of each net
chip_cell = source.layout.cell(source.cell_name)
macro_names = {}
macro_cells = []
chip_cell.each_inst do |inst|
  next unless inst.cell.name.start_with?('RM_IHPSG13')
  macro_names[inst.dcplx_trans.to_s] = inst.property(1)
  macro_cells |= [inst.cell.name]
end
pins_of_net = {}
l2n_data.netlist.circuit_by_name(source.cell_name).each_net do |net|
  pins = []
  net.each_subcircuit_pin do |subcircuit_pin|
    subcircuit = subcircuit_pin.subcircuit
    next unless macro_cells.include?(subcircuit.circuit_ref.name)
    macro = macro_names[subcircuit.trans.to_s] || subcircuit.trans.to_s
    pins << "#{macro}/#{subcircuit_pin.pin.name}"
  end
  pins_of_net[net.expanded_name] = pins.join(' ') unless pins.empty?
end
logger.info("#{pins_of_net.size} nets reach #{pins_of_net.values.sum { |pins| pins.split.size }} SRAM pins")

# Write each gate with its ratios and pins
# Merging the properties pairs each gate's ratios with the net tag of the same polygon.
listed = RBA::Region::new
(ar_all_layers + pin_nets).merged_props.selected_if("value('net') != nil").data.each do |polygon|
  properties = polygon.properties
  properties['pins'] = pins_of_net[properties['net']] || ''
  listed.insert(RBA::PolygonWithProperties::new(polygon, properties))
end
logger.info("#{listed.count} gates on the SRAM pin nets")
DRC::DRCLayer::new(self, listed).output('SRAM.ratios', 'Every ratio of the gates on the SRAM pin nets')
