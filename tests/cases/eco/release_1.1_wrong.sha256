# Release 1.1's sums with the sum of build/eco1/6_final.v altered in its last digit; the check must reject it
ae8c837311bfbee183ccf38b91c3232bfacb118a54e8c70f443e57a398654dc6  build/eco1/6_final.odb
1d7c0f8a2a3944af0253b858cb4bb6de30b3b929629b6f9aeec31bada1cc086e  build/eco1/6_final.v
9c521197dbf7a745b9e6b82a6d38df2259135110d1c37f13189863cf99d3f24c  build/eco1/1_synth.v
