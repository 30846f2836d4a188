# Extraction again by net pair for the coupling capacitors

# After the extraction that timing reads, write_spef gives grounded capacitors only; with no threshold every
# coupling of the pair extraction stands in the file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -pairs -coupling_threshold 0
