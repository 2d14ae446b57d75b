ecb8290d73832ba410d73eba1a6cd6ac0524a898382b73766635ca7dc9b85038  def  ssc_bank/results/asap7/ssc_bank/base/6_final.def
6948cc883252faf32e185501dc04427960e442447dc4247c1428ff7ebe1e08df  gds  ssc_bank/results/asap7/ssc_bank/base/6_final.gds
b6790068941aa46dbfe1e0f38045cba2fe1f83c877bf9d1c864129e22555e938  def  ssc_top/results/asap7/ssc_top/base/6_final.def
efc3d06eac2917b4be66be1348fa275023241d9b18fad2cae6f2396161df4054  gds  ssc_top/results/asap7/ssc_top/base/6_final.gds
