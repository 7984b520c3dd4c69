# Wire values

# Set the kit's correlation values
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
# Price vias by the technology LEF, 20 ohm a cut and 4 ohm on TopVia1, as
# the extraction does. The platform's estimate takes a tenth of that.
foreach via_layer {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via_layer -resistance 2.0E-02
}
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
