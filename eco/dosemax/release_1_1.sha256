# Release 1.1 databases of ECO runs 29 and 30 (SHA-256), checked by eco/dosemax/views.sh
1bc30d4b8ce9c0263e85b01a85d1b75dc1caf51f8717b5d9bc25f230e3dd661c  build/flow/results/asap7/pec_engine/dosemax/eco_transplant.odb
835bfade64ef4349ae726cceed19b230999de4e2b71b445ce6a4a906154e6065  build/flow/results/asap7/pec_engine/dosemax/eco_stitched.odb
3f4e06c5b2568a6d19dc48a7e8b26a175c7775117b43026a1c3aa39d81f5a360  build/flow/results/asap7/pec_engine/dosemax/eco_placed_cells.odb
f33dbbd69b1a00dadc4c0c9da0f2d0449e5f4863e7cd8bb4ecd8b068bb3f3db6  build/flow/results/asap7/pec_engine/dosemax/eco_clocked.odb
0b155a56e4751a73c2b27e4dde5137dfd9fdb1ad9323a2ec61796202c69c6c71  build/flow/results/asap7/pec_engine/dosemax/eco_placed.odb
80f2a8cd51b303339b1388f909e5bba0609937d02abd805f4c17c267f03de43c  build/flow/results/asap7/pec_engine/dosemax/eco_routed_first.odb
348fd94b6a0dc6047cb9487c74ef7293b73e17002ea1f17f5061261492756913  build/flow/results/asap7/pec_engine/dosemax/eco_repaired.odb
7668a7cdc02237ab5612bdb5707206ff679a654a533e701cf9c827a5e588f8cb  build/flow/results/asap7/pec_engine/dosemax/5_route.odb
7668a7cdc02237ab5612bdb5707206ff679a654a533e701cf9c827a5e588f8cb  build/flow/results/asap7/pec_engine/dosemax/6_final.odb
055f6089a21b84f29210d7e4d32ebe69d7293c0dc14c6e1db89307ed1f4bf6bd  build/flow/results/asap7/pec_engine/dosemax/6_final.v
3b15629fa666ffdae61fe08c198f6d8dc567c9d6d0cee8994b2f68466c115929  build/flow/results/asap7/pec_engine/dosemax/6_final.def
