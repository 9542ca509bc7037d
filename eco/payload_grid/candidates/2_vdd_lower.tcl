set payload_plan {
    {VDD 64.00 65.60}
}
