b004d38cf08a194b6e841155a612fabe5657c83ee57db2262e4e548689c510de  build/synth/batiste_fst.v
c7cad56962892a6b5dcdd51fda862c3f4cf210d89053183c42d62c4a5160b3fa  build/flow/final/batiste_fst.def
