{
  "top": "luffing_pmi",
  "files": [
    "luffing_pmi_unreset.sv"
  ]
}
