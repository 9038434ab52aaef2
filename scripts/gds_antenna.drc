# GDS ANTENNA CHECK
# Checks a sky130 layout flat, with the metal and gates inside its macros, against the side-area antenna
# rule of the technology LEF: on each routing layer (li1, met1 to met5), the side area of that layer's
# shapes on a net (perimeter times the LEF thickness), over the gate area on the net, at most the LEF's
# ANTENNADIFFSIDEAREARATIO for the net's diffusion area. A net is what is joined up to and including that
# layer, so a driver or diode counts only from the layer that joins it to the gate. Vias are not checked.
#
#   klayout -b -r scripts/gds_antenna.drc -rd input=GDS -rd topcell=NAME -rd report=FILE [-rd threads=N]
#
# The report has one line for each gate region over the rule:
#   VIOLATION <layer> ratio <side area ratio> allowed <limit> gate_area <um2> diff_area <um2> at <x> <y>
# (x and y: the centre of the gate region, in um) and a last line 'CHECKED <gate regions> gate regions,
# <count> over the rule'.

input = $input or raise "gds_antenna: input= is required"
topcell = $topcell or raise "gds_antenna: topcell= is required"
report_path = $report or raise "gds_antenna: report= is required"
threads($threads ? $threads.to_i : 4)
deep
source(input, topcell)

# SKY130 GDS LAYERS
diff = polygons(65, 20)
tap = polygons(65, 44)
poly = polygons(66, 20)
licon = polygons(66, 44)
li1 = polygons(67, 20)
mcon = polygons(67, 44)
met1 = polygons(68, 20)
via1 = polygons(68, 44)
met2 = polygons(69, 20)
via2 = polygons(69, 44)
met3 = polygons(70, 20)
via3 = polygons(70, 44)
met4 = polygons(71, 20)
via4 = polygons(71, 44)
met5 = polygons(72, 20)

gate = poly & diff
source_drain = diff - poly

# Thickness (um) and the side-area ratio limit without diffusion, with the diffusion steps of the technology
# LEF's PWL ((0 L0) (0.0125 L0) (0.0225 L1) (22.5 L2)) for each routing layer.
rules = [
  ["li1",  li1,  mcon, 0.1,  75.0,  85.125, 10200.0],
  ["met1", met1, via1, 0.35, 400.0, 2609.0, 11600.0],
  ["met2", met2, via2, 0.35, 400.0, 2609.0, 11600.0],
  ["met3", met3, via3, 0.8,  400.0, 2609.0, 11600.0],
  ["met4", met4, via4, 0.8,  400.0, 2609.0, 11600.0],
  ["met5", met5, nil,  1.2,  400.0, 2609.0, 11600.0]
]

connect(gate, poly)
connect(poly, licon)
connect(source_drain, licon)
connect(tap, licon)
connect(licon, li1)

lines = []
regions = 0
previous_cut = nil
rules.each do |name, metal, cut, thickness, l0, l1, l2|
  if previous_cut
    connect(previous_cut, metal)
  end
  # The allowed ratio follows the PWL over the diffusion area d joined up to this layer.
  allowed = "(d <= 0.0125 ? #{l0} : (d <= 0.0225 ? #{l0} + (d - 0.0125) / 0.01 * #{l1 - l0} : " \
            "#{l1} + (d - 0.0225) / 22.4775 * #{l2 - l1}))"
  checked = evaluate_nets(gate, { "m" => metal, "s" => source_drain },
    "var d = area(s); var r = perimeter(m) * #{thickness} / area; var a = #{allowed}; " \
    "put('ratio', r); put('allowed', a); put('gate', area); put('diff', d); put('over', r > a ? 1 : 0)")
  checked.flatten.data.each do |shape|
    regions += 1 if name == "li1"
    props = shape.properties
    next unless props["over"].to_i == 1
    box = shape.bbox
    lines << format("VIOLATION %s ratio %.1f allowed %.1f gate_area %.4f diff_area %.4f at %.3f %.3f",
                    name, props["ratio"], props["allowed"], props["gate"], props["diff"],
                    (box.left + box.right) / 2.0 * 0.001, (box.bottom + box.top) / 2.0 * 0.001)
  end
  checked.forget
  previous_cut = cut
  if cut
    connect(metal, cut)
  end
end

File.open(report_path, "w") do |file|
  lines.each { |line| file.puts line }
  file.puts "CHECKED #{regions} gate regions, #{lines.size} over the rule"
end
