# via resistance for extraction
# the technology LEF gives the cut layers no resistance, so the extractor took every via as a short and the
# long buses between bands read faster than they are; these are the platform's own estimates (setRC.tcl)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
