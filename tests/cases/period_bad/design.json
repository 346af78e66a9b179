{
  "note": "Deliberate bad input: a clk period of 6.0 ns that no constraints of this project give",
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0
    }
  ]
}
