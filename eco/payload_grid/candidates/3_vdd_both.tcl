set payload_plan {
    {VDD 64.00 65.60}
    {VDD 70.96 72.56}
}
