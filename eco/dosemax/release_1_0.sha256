# Release 1.0 databases of flow run 22 (SHA-256), checked by scripts/signoff_dosemax.sh
d5f2ee632d1e514f774419c85012a18c3366829e189daab5f14dc6eed80865c6  build/flow/results/asap7/pec_engine/base/1_synth.odb
5a747ac5a3a681ebcfb36a00db9b2b3dcceb35e9ebb850550b19bc2fa68e36c3  build/flow/results/asap7/pec_engine/base/2_floorplan.odb
6380712e048dc9d3a34ef64af6502ed6795912e59b2d35ade990fbb672a06f95  build/flow/results/asap7/pec_engine/base/3_place.odb
73d3f5d74685c11fed45914cc735eb05984add6634035e4780775c361e6e4b87  build/flow/results/asap7/pec_engine/base/4_cts.odb
21238dbfe973c3a013ba66975cddd5725596c90ef554c5d72d878f5ae24fd0cf  build/flow/results/asap7/pec_engine/base/5_route.odb
cb3319ed47f4f5928e55019ed49ae4c8e07f05639143058ade0d572d23b1ce51  build/flow/results/asap7/pec_engine/eco/5_route.odb
cb3319ed47f4f5928e55019ed49ae4c8e07f05639143058ade0d572d23b1ce51  build/flow/results/asap7/pec_engine/eco/6_final.odb
