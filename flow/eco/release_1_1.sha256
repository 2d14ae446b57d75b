2950c1ec6cf946ce6ce867c0e04527f2d9cfe072c52bbe0438412ed22a7836dc  def  ssc_bank/results/asap7/ssc_bank/eco/6_final.def
534f3507c72bfd65ee5201b594457ea60dd83c6aa972bc1caed5cc8b82ff9748  gds  ssc_bank/results/asap7/ssc_bank/eco/6_final.gds
b6790068941aa46dbfe1e0f38045cba2fe1f83c877bf9d1c864129e22555e938  def  ssc_top/results/asap7/ssc_top/frozen/6_final.def
82f6e9609df70d9137783d1e6b99ef54d349f4ee0219db3e0454e48f425145b3  gds  ssc_top/results/asap7/ssc_top/frozen/6_final.gds
